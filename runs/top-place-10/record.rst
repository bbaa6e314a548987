ibar_icf placement with the survivor return register, with and without mapping the survivor buffers
===================================================================================================

Flow at 45d28ee's RTL (the survivor return register after each survivor channel
register), synthesized and floorplanned once, then placed twice from the same
pin placement: run a with the survivor buffers and return registers of groups 0
and 1 mapped onto the box of their batch group's cells after global placement
(``fences_trial.diff``, against 0bf71af), run b without. Both fence the survivor
channel registers in ch01 and ch12 with the other channel registers. Run a at 7
threads, run b at 3.

Placement
---------

Where the cells of each group stand after placement (y below 70 um is the band,
at 190 um and above the region under the notch)::

                               run a (mapped)          run b (placed)
  group 0 survivor buffer      2,501 band              2,491 band, 35 in the east channel
  group 1 survivor buffer      2,432 band              2,192 under the notch, 249 in the channel
  return registers, group 0    80 band                 26 band, 46 channel, 8 notch
  detailed placement, largest move   102.3 um          102.3 um

Both global placements diverged (GPL-0324) and went back to their snapshot with
the least wire length, as in every run since top-place-8. Run a mapped 5,093
cells and 447 inverters and buffers that drive only them.

Placement repair, at SS with placement parasitics::

                      run a                              run b
  start               -407.6 ps, 318 endpoints          -274.7 ps, 202 endpoints
  end                 stopped before its first           -0.5 ps (g_group[1].u_batch_group/entry_ray_q[1][11])
                      progress line                      after 1,141 s, 35 buffers, 1,175 cells resized

Run a's worst path starts at group 1's read index in the band and runs through
the read multiplexer into the batch group, where a NAND2x1 drives 17 fF at a
276 ps slew (excerpt below, from a timing report on its legal placement). The batch group's own slot compare
logic stands spread across the band and the region under the notch, and the
mapped buffer crowded its box, so the long wire moved into the batch group.
Run b's global placer kept each buffer whole: group 0's in the band with its
batch group, group 1's under the notch. With the return stage the input side of
the buffer is a register-to-register wire, so neither position costs the slot
compare path.

::

  Startpoint: g_group[1].u_surv_return/g_bank[0].read_index_q[1]$_SDFFE_PN0P_
  Endpoint:   g_group[1].u_batch_group/entry_match_q[0][0]$_DFF_P_
     1   18.2   18.4   42.1  480.2 v g_group[1].u_batch_group/wire11002/Y (BUFx16f_ASAP7_75t_R)
     2   18.0   21.3   80.5  560.7 v g_group[1].u_batch_group/wire11001/Y (BUFx16f_ASAP7_75t_R)
     1    1.0   13.9   62.6  623.3 v g_group[1].u_batch_group/place6310/Y (BUFx2_ASAP7_75t_L)
     1   17.3  276.0  121.7  745.0 ^ g_group[1].u_batch_group/_10420_/Y (NAND2x1_ASAP7_75t_R)
     4   19.1  161.7  158.2  903.2 ^ g_group[1].u_batch_group/_10421_/Y (OA21x2_ASAP7_75t_R)
                            -407.6   slack (VIOLATED)

Run a was stopped and the mapping left out. Run b goes on to the clock tree as
run top-route-12. Not measured for run a: global route and the clock tree.
