icf_partition through global placement with the CI checks (make part-gpl)
=========================================================================


The first runs of flow/check_gpl.tcl on 3_3_place_gp.odb failed; each failure
was a real fault of the flow:

::

  check                        seen                                      fix
  supplies                     4710 supply pins of port and placer        global_connect after global
                               buffers on no net                         placement, resizing, detailed
                                                                          placement and repair
  shift check_setup            4840 unconstrained endpoints: every        the checks read the sequential
                               register behind a clock gate, since        libraries with the gates' GCLK
                               OpenSTA drops the gate's rising arc        arcs freed of their conditions
                               with SE held at 1                          (flow/read_liberty_icg.tcl)
  func check_setup             256 unconstrained SI pins, each after a    SI pins whose SE is held at 0
                               test bypass register whose gate func       are not counted (never sampled)
                               holds off
  VSS grid (PSM-0069)          the bottom rail on the die edge lost its   core 0.54 um inside the die
                               vias (PDN-0195), row 0 taps unconnected    on every side

After the fixes: "CHECK: clean" in func, shift and capture, 2 min 57 s from
synthesis (synthesis cached), about 5.5 min from a clean checkout.
