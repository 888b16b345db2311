Own checks seen to fail
=======================

Every check that the project writes was run once on a bad input and failed. The checks that read a
database or netlist built by the flow carry a planted fault (``[[fault]]``, with the patches and build scripts
in tests/faults/), so that every whole sign-off run repeats the demonstration. Those of the frozen flow stand
in signoff/kalyke_ifs.toml, and those that read the handed-off database and views, the port ECO's, in
signoff/kalyke_ifs_eco.toml.
A copy of the configuration pointed at copies of the stitched and placed databases of 01:00 UTC gave
``--only faults`` PASS, 6 of 6. The entries in the real configuration read build/final, so they first run in
a whole sign-off run on the routed database.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - checks/floorplan_check.py
     - a macro turned R90 (tests/faults/macro_rotated.py)
     - FAIL macro orientation
   * - checks/shift_clocks.tcl
     - the shift SDC holds ``scan_en`` at its port (tests/faults/shift_enable_at_port.patch), so 3,003 of the
       scan flops behind clock gates lose their clock
     - FAIL shift clocks
   * - checks/four_state.sh
     - ``apb_pready`` keeps its power-up value (tests/faults/pready_unknown.patch)
     - FOUR_STATE FAIL
   * - checks/scan_shift.sh
     - one scan link cut in the netlist (tests/faults/scan_link_broken.py)
     - FAIL chain 0
   * - checks/slice_check.py
     - a scripted register moved off its site (tests/faults/slice_moved.py)
     - FAIL displacement
   * - checks/slvt_share.py
     - every cell swapped to SLVT (tests/faults/slvt_everywhere.py)
     - FAIL slvt share
   * - checks/port_isolation.py
     - a second output port joined to the first one's net (tests/faults/port_shared.py); the release 1.0
       database itself fails it on 31 outputs and the shared tie cell
     - FAIL output
   * - the clock guard of flow/eco.tcl
     - ``clk`` among the inputs to buffer (``ECO_INPUT_BUFFERS="scan_en clk"``, runs/eco-ports.rst); not a
       ``[[fault]]``, because each try costs an ECO run
     - ECO: clock nets would be rerouted

The checks inside ``make ci-flow`` (flow/checks.tcl and the Makefile's grep of its log) were each shown to
fail by hand on the placed trial database of 00:45 UTC:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - a constraint that matches nothing
     - an SDC with ``get_ports`` of a missing port
     - fails on STA-0366
   * - an unconstrained endpoint
     - an SDC without the ``res_`` output delays
     - fails with 54 unconstrained endpoints
   * - an illegal macro
     - a database with a macro moved onto another and turned R90
     - fails
   * - an unconnected supply
     - a database with one VDD pin disconnected
     - fails

The bench's own checks were shown to fail on a throwaway stub with 15 planted faults (a wrong cost,
``res_data`` not zero while invalid, data changing during a stall, ``ref_ready`` high in reset, ``apb_pready``
high in reset, ``apb_prdata`` held after a read, COMMIT never refused, a false sticky bit after reset, a
configuration mixed inside a block, a dropped result, ties going to the higher pair, a wrong malformed answer,
``busy`` stuck at 0, and the descriptor taken from the wrong beat); every one was caught. The model's tests
failed on four planted changes (both tie rules, rounding towards zero, the serial-number boundary).
