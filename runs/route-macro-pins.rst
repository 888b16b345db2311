Routing: macro pins off the track grid
======================================

The first detailed route of the real database (backend run 1) stopped at once:

::

    [ERROR DRT-0255] Maze Route cannot find path of net net3634 in worker of routeBox ( 143640 87780 ) ( 147630 91770 )
    Failed to find a path between pin u_cost.u_source.u_macro/waddr_in[3] and source aps

Every macro's M4 pins had their centres 12 nm off the M4 track grid, because flow/macros.py put each macro
so that its pin's lower edge, not its centre, sat on a track. The router then found no access point on some
pins. macros.py now places macro origins on multiples of 0.048 um in y (rows 4, 12, 20 and so on), which puts
the pin centres on tracks. Backend run 2 onwards routed every macro pin, and backend run 3 finished detailed
routing with 0 violations and 0 antenna faults.

Backend run 1 also gave the first clock-tree figures: 4,730 registers on clk with 273 ps mean insertion at SS
and 65 ps spread, pclk 295 registers at 120 ps, and 2,929 hold buffers (2.1% of cell area), most of them at
the SRAM inputs, which need about 50 ps of hold. Global routing on M2 to M7 at the stock 0.25 adjustment had
no overflow (M2 34%, M3 31% used), so no layer needed a different adjustment.
