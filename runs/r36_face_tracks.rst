r36: met4 tracks blocked beside the bank faces
==============================================

Of the met4 spacing results at sign-off, all 16 of r26, 16 of r29's 19 and
15 of r33's 16 lie between a bank's met4 and a wire on the track whose edge
stands 0.31 um from the bank's west face (x 1,620.73 to 1,621.04 um). The
other three of r29 are 0.065 um markers at x 1,620.975 um, and the other one
of r33 is centred on that track. The met4 spacing table asks 0.4 um beside a
shape 3 um wide or more, which the macro's met4 is. The four banks stand
with their west faces at that gap, since their x is chosen for clearance
from the reserved tracks. The forward-metric RAMs and the history RAM stand
0.71 to 0.77 um clear, and the banks' east faces 0.53 um.

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_metric_bank_switch.u_metric_bank3.u_sram net:net111
     bbox = (1620.7300, 604.6950) - (1621.0400, 606.1100) on Layer met4

The power-grid stage now puts a routing obstruction one wire wide on the
met4 track beside any macro face closer than the spacing that the layer's
table gives for the macro's size (``FLW-0995``). On this floorplan that is
the west face of each bank, four obstructions.

Trial
-----

The obstructions were added to r33's global route (5_1_grt.odb of
``ff9f593``) and the detailed-route stage ran on it at eight threads, with
the same guides and passes as r33.

=============================  ====================  ====================
after 20 passes                r33                   r36
=============================  ====================  ====================
met4 spacing                   19                    0
NS_Metal                       13                    7
total                          32                    7
=============================  ====================  ====================

The seven NS_Metal markers left are at the history RAM's west face
(x 418.14 um) and the forward-metric RAMs' faces (x 2,453.18 and 2,850.47
um), three of them on SRAM clock nets, none at a bank.

A first attempt added the obstructions to the clock-tree database and ran
the global route. The repair after global routing then put in a buffer
(wire20742) that the legalizer could not place (DPL-0036), and the stage
stopped. The cause was not read. Nothing in the flow guards against it.

Not run: the ECO, the final stage and the sign-off on this route.
