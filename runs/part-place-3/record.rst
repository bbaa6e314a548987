icf_partition placed from the RTL of the first complete top
===========================================================

The partition was synthesized and placed again in the same make run as
top-place-2, from the current RTL rather than a snapshot. Every figure equals
part-place-2: WNS +36.7 ps and TNS 0 in func and capture, +1,326 ps in shift,
hold +15.3 ps (modes.txt), 31,148 cells, 1,859 taps, 5,650 SLVT (18.1%), 6,117
scan flops in 8 chains of 764 or 765, and utilization 53.4%. The floorplan check
is clean (check_floorplan.txt).
