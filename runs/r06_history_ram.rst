r06: history RAM on the gcell grid
==================================

The history RAM was moved from 741.08 um to 694.02 um, the height nearest the
middle at which a north-counted met5 pair lies on its upper ring and its north
face stands 0.80 um above a 6.9 um gcell boundary (``flow/scripts/macros.tcl``
now searches the strap positions for it). The design was placed again by the
full flow, scan hooks included, and routed globally alone with the flow's
layer adjustments.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met2            638671        254289           39.82%             0 /  1 /  3
  met4            277924         44091           15.86%             0 /  1 /  2
  Total          2190720        652121           29.77%             0 /  2 /  5
  violation type: Vertical congestion
        bbox = (1421.4000, 690.0000) - (1428.3000, 696.9000) on Layer -

The history RAM's north face no longer overflows. Five units remain, all in
one gcell row at y = 690.0 to 696.9 um in the logic column between the south
banks, just below the banks' top edges at 704.86 um. That mouth carries the
nets of both south banks, of the column's logic and of the clock, APB and
test pins on the south edge into the band.

A partial placement blockage (60% density over the last 60 um of each column)
was tried next. It stopped the detailed placer with DPL-0033, 299 tap cells
out of their rows, because the tap-cell step cuts rows under every blockage,
partial ones too, so it was taken out again. The flow keeps
``-allow_congestion`` for this residue, and it is read before detailed
routing.

==========================  =================  ===================================
history RAM y (um)          north face above   global-route overflow
                            a gcell boundary
==========================  =================  ===================================
741.08 (r04)                6.46 um            8, at the history RAM's north face
694.02 (r06)                0.80 um            5, at the south column's mouth
==========================  =================  ===================================
