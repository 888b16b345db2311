Sign-off, first whole run
=========================

The first whole ``signoff run`` took the routed database of the frozen RTL (backend run 3: build/final of
01:55 UTC, detailed routing with 0 violations and 0 antenna faults) and ran every check in 11 minutes at 8
threads. Verdict: SIGNOFF FAIL, 15 checks passed. The misses had four causes, all in the flow and none in the RTL.

The GDS was streamed with no LEF loaded.

::

    FAIL  lvs   fail gds/wires: 887749 wires, vias or pins of the database are missing from the GDS
                fail gds/cells: 234972 cells differ between the GDS and the database: load_slew2226
                (BUFx6f_ASAP7_75t_L) is not at its place in the GDS ...
    FAIL  drc   fail rule/LIG.LISD.S.9A: 65680 of 'Min. vertical spacing between LIG and GATE ...'

The stream log said ``Macro not found in LEF file ... creating dummy macro``. KLayout looks for the LEF files
from the DEF's real folder, and build/ is a link into /var/cache, so the paths made relative to the linked
folder missed. With no LEF, every flipped row (FS) landed one row low (BUFx6f at y = 72.09 instead of
72.36 um) and the routes had no width. flow/stream_gds.py now names the LEFs from the DEF's real folder and
stops when one is missing. The same database streamed with absolute LEF paths passed lvs (7 of 7) and drc
(3 of 3; 20,265 markers in 14 rules that stock blocks break too, which are not judged).

One name served a buffer and its net.

::

    ERROR rtl   yosys exited with 1: final.v:170027: ERROR: Cannot add cell `\scan_en_tree_1' because a
                signal with the same name was already created at final.v:41299
    FAIL  parasitics  fail SS: 292 of 46112 loaded nets have no or partial parasitics: scan_en_tree_292 ...

flow/fanout_tree.py named each scan-enable buffer and its output net alike, so the netlist reader stopped,
and with it rtl, equiv, structure, crossings, power, ir and the gate simulation of the final netlist, and the
SPEF reader attached those nets' parasitics to the wrong object. The nets are now named ``scan_en_tree_net_N``.

Ports without a buffer.

::

    FAIL  electrical  fail port_buffers: 20 ports meet logic with no buffer or pad between: scan_out[0],
                      scan_out[2], scan_out[3], scan_out[4], scan_out[5] and 15 more

The stitch connects each chain's last flop straight to its ``scan_out`` pin, and some APB inputs reach logic
before any buffer. The back end now buffers every port after the stitch.

Clock slew and one hold endpoint.

::

    FAIL  clocks  fail slew/func/TT: 77.473 ps (at most 60), u_fetch.desc[24]$_DFF_P_/CLK; 12 of 5071 pins over
    FAIL  slack   fail hold/func/FF: -0.000922 ns (at least 0), u_fetch.beat_last_q$_DFF_P_/QN to
                  ref_frame_event$_SDFF_PP0_/D; 1 of 10755 endpoints miss

The leaf net of the descriptor's gated clock runs from the fetch unit at the west to the search control's copy
of the phases at the east. The clock stage now limits that leaf's length, and the hold margin is raised.

What passed on this run: lock, placement, size (39,452 cells), design, bench, coverage, mutants (28 of 30,
20 of 20 in control logic), grid, routing, macros, exceptions, constrained, sdc, corners and goals (interval
margin 9 cycles, latency margin 24 cycles). Setup slack was +24.0 ps; every shift-mode timing item passed at
both corners, which is the sign-off timing that review finding DR-8 and the second review's case 1 asked for.
