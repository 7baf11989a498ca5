r07: clock port buffer and SRAM clock buffers
=============================================

The clock tree of r05 missed both limits. Its paths were read at ss:

::

  0.773    0.773 ^ clk (in)                                    cap 0.235 pF, slew 1.007
  0.691    1.463 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
  ...
  0.711    2.924 ^ u_frontend_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
  ...
  0.389    4.887 ^ _190276_/GCLK (sky130_fd_sc_hd__sdlclkp_4)
  ...
  0.429    6.196 ^ clkbuf_leaf_10__094740_/X   (earliest register)

The port's buf_4 drove the wire to the root buffer, which the tree builder
places near the middle of the sinks about a millimetre from the pin. The
tree builder also moves each clock gate to the middle of its own sinks, so
the coarse gates do not stay at the root where ``cts.tcl`` puts them, and it
balances the ungated registers against the gated ones with chains of up to 24
delay buffers. The SRAM clock pins, hung on the nearest ungated leaf, came
1.1 to 1.4 ns after the mean.

Two changes were made in ``flow/scripts/post_cts.tcl`` and run on the r03
placement. A clkbuf_16 beside the clk pin now drives the root wire, and each
SRAM clock pin has a clkbuf_8 of its own outside the macro's channel on the
ungated net whose arrival best matches the registers that capture its read
data. The choice is made four times with the delay measured on the last, and
each buffer ends on its best measured choice, since the nets interact.

::

  clock  corner   sinks      min     mean      max     skew
  clk    slow     10568    5.748    6.962    8.982    3.233
  clk    fast     10568    2.236    2.705    3.507    1.271
  registers alone, slow    5.748    6.961    8.914    3.166

=====================  ============  ============  ============  ============
figure at ss           r05           r07           limit         met
=====================  ============  ============  ============  ============
earliest sink          6.196 ns      5.748 ns
mean arrival           7.379 ns      6.962 ns
latest sink            8.819 ns      8.982 ns      3.5 ns        no
skew                   2.622 ns      3.233 ns      0.6 ns        no
SRAM pins from mean    +1.10..+1.44  -1.13..+2.02
=====================  ============  ============  ============  ============

The port buffer took 0.42 ns off the mean and 0.45 ns off the earliest sink.
The SRAM buffers did not converge: a buffer's wire to a distant net costs
more than the model allows, and each added branch slows the other sinks of
the net it joins. The latest sink is still a register near 8.9 ns, so the
skew is set by the tree builder's balancing, not by the SRAMs. Both limits
remain missed after two attempts. A third would build the trunks by hand, so
that each gate's subtree starts at the gate and the ungated branches are
padded to a known depth instead of through the builder's delay chains.

After the tree the setup repair ended at +0.005 ns and hold at -0.041 ns.
The shift-mode hold repair then added 111 to 130 buffers, and the functional
setup read -0.625 ns on branch-metric lane paths (r05 read -0.675 ns at the
same point, which the repair at global route took to -0.02 ns). Those hold
buffers are now set dont_touch, so that the repair at global route keeps
them.
