r43: met4 patches at SRAM pins, on r41's final database
=======================================================

r41's sign-off left six routing results (NS Metal) and twelve DRC results
(m4.1), two edge pairs at each of the same six SRAM met4 pins: clk0 and clk1
of both forward-metric RAMs, addr1[4] of forward-metric RAM 1 and clk0 of
the history RAM. The router's own final pass reported the same six markers.

At each of them the router reaches the pin by a met4 wire along the macro
face, which ends inside the pin's height with no extension. The wire is
0.3 um wide and centred on the face line (on the east faces 0.06 um inside
it), so only 0.15 um of its width lies over the 1.06 x 0.38 um pin. The
streamed shapes at clk0 of forward-metric RAM 1 read::

  wire  (2453.03, 472.26) to (2453.33, 474.45)
  pin   (2453.18, 472.07) to (2454.24, 472.45)

and the merged polygon has a neck between the corners (2453.18, 472.26) and
(2453.33, 472.45), 0.24 um across against the 0.3 um met4 width. The data
pins on the same faces are reached by a via3 on the face line, whose pad
covers the neck, and carry no result.

``flow/scripts/pin_patches.tcl`` now runs after the last ECO round and
writes ``5_2_route.odb``. For every vertical met4 segment of a net that ends
inside the height of one of the net's SRAM met4 pins, with the wire's width
not wholly inside the pin, it adds a met4 patch to the net's wire from the
wire's outer edge to the pin's far edge over the pin's full height. The
merged shape is then an L with no neck.

The trial ran the script on r41's ``6_final.odb`` and on r41's
``5_2_eco_3.odb`` (the ECO's last database), then the fill, final and GDS
stages of the flow on the second. The router's check (``check_drc`` of
the detailed router) was read in 30 um boxes round the six pins, and a
0.3 um met4 width and spacing check in KLayout on the merged met4 in 10 um
boxes of the streamed layout::

  [INFO FLW-1002] met4 patch on u_forward_metric_ram1.u_sram/clk0 (clknet_clock_delay_558719121) from (2453.03, 472.07) to (2454.24, 472.45) um
  [INFO FLW-1003] 6 met4 patches at macro pins

=========================================  ================  ================
check at the six pins                      r41 as routed     with the patches
=========================================  ================  ================
patches made                               -                 6
router check, NS Metal markers             6                 0
KLayout met4 width 0.3 um, edge pairs      12                0
KLayout met4 spacing 0.3 um, edge pairs    0                 0
=========================================  ================  ================

Not run in the trial: the sign-off on the patched layout. The first run with
the stage is r42.
