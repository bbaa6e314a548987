# The top keeps the functional case analysis in the flow: with scan_en free, the
# clock multiplexers would let scan_clk through to every register.
source $::env(ICF_ROOT)/constraints/ibar_icf.func.sdc
