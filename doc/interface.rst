Interface
=========

The detector has a sample input and an LLR output, both AXI4-Stream on the
core clock, an APB register port on its own clock, and test pins. This
document gives what is seen at these ports, fully enough to verify the block
from them alone. Numbers of cycles are core cycles (``clk``) unless a pclk
cycle is named.

Ports
-----

===================  ====  =====  ==========================================================
port                 dir   bits   function
===================  ====  =====  ==========================================================
clk                  in    1      core clock, 76.8 MHz
rst_n                in    1      core reset, active low, asynchronous assertion
pclk                 in    1      APB clock, 50 MHz, asynchronous to clk
presetn              in    1      APB reset, active low, asynchronous assertion
sample_tdata         in    32     I in [9:0], Q in [25:16], two's complement; bits [15:10]
                                  and [31:26] are not read
sample_tvalid        in    1      sample offered
sample_tready        out   1      sample accepted in a cycle with both high
sample_tuser         in    1      first sample of a burst
sample_tlast         in    1      last sample of a burst
llr_tdata            out   16     first bit's LLR in [5:0], second bit's in [13:8], each
                                  sign-extended to 8 bits
llr_tvalid           out   1      LLR pair offered
llr_tready           in    1      LLR pair taken in a cycle with both high
llr_tuser            out   1      first symbol of a burst
llr_tlast            out   1      last symbol of a burst
apb_sel              in    1      APB select
apb_enable           in    1      APB access phase
apb_write            in    1      write when high
apb_addr             in    12     byte address; bits [1:0] are not read
apb_wdata            in    32     write data
apb_rdata            out   32     read data
apb_ready            out   1      transfer ends
apb_slverr           out   1      transfer error
test_mode            in    1      0 in functional operation
scan_en              in    1      scan shift enable, 0 in functional operation
scan_in              in    8      scan chain inputs
scan_out             out   8      scan chain outputs
===================  ====  =====  ==========================================================

Samples
-------

A sample is taken in a cycle in which sample_tvalid and sample_tready are
both high. The detector takes at most one sample in any eight consecutive
cycles. After a sample is taken, sample_tready is low for the next seven
cycles and then high again unless one of the conditions below holds. With the
source always valid, a symbol is therefore taken every 32 cycles.

sample_tready is low:

- while rst_n is asserted and until the first complete set of settings has
  arrived from the APB side after it (CONFIG_LOADED in STATUS is 1 from then
  on);
- while no burst is open and the first sample of a burst (sample_tuser high)
  would not find the metric banks that the start rule asks for (see Least
  gap between bursts in the specification). The discard after a BURST_LEN
  cut or an overrun counts as no burst open, so sample_tready can be low
  during a discard for as long as between two bursts.

The burst framing rules and the symbols that give LLRs are given in the
specification (Burst framing). The outcome of each framing case is:

=========================================  =========================================================  ==============
case                                       outcome                                                    status
=========================================  =========================================================  ==============
TLAST on the last sample of a symbol       burst ends with that symbol                                none
TLAST on another sample                    incomplete symbol dropped, burst ends                      FRAMING_ERR
TUSER while a burst is open                open burst ends at its last complete symbol, new burst     FRAMING_ERR
                                           starts with this sample
sample with no burst open and no TUSER     sample taken and discarded                                 FRAMING_ERR
BURST_LEN symbols reached without TLAST    burst ends, samples up to TLAST taken and discarded        LENGTH_ERR
TLAST before BURST_LEN symbols             burst ends at TLAST                                        LENGTH_ERR
window finds no free bank                  burst ends with the previous window, rest discarded        OVERRUN
TUSER and TLAST on one sample              burst with no symbol, no LLR                               FRAMING_ERR
=========================================  =========================================================  ==============

The settings of a burst are those in the core's pending copy when its first
sample is taken. They stay with the burst's symbols through every unit, so
that a following burst with other settings may start in the next sample slot.

LLRs
----

Each symbol of a burst gives one transfer on the LLR port, in symbol order.
llr_tuser marks the first symbol of a burst and llr_tlast its last. The port
holds llr_tdata, llr_tuser and llr_tlast stable while llr_tvalid is high and
llr_tready low. llr_tready may be low for any time. The LLRs of a window wait
in a two-window buffer, and the final recursion of a window starts only when
a buffer half is free. The stall that the detector rides out without loss,
and what is emitted beyond it, is given under Stalls below.

Registers
---------

Every register is 32 bits wide at a word address. Reserved bits read 0 and
are not written. A transfer ends in its first access cycle (no wait states),
except just after an APB reset (see Resets).

=======  ============  ======  =========================================================
address  name          access  fields
=======  ============  ======  =========================================================
0x000    ID            RO      [31:8] 0x43504D, [7:0] LANES
0x004    INDEX         RW      [3:0] H0 (4), [11:8] H1 (5)
0x008    WINDOW        RW      [3:0] OBS_LEN (8), [13:8] BCJR_LEN (32)
0x00C    BURST_LEN     RW      [15:0] BURST_LEN (0)
0x010    SCALE         RW      [4:0] METRIC_SHIFT (18), [11:8] LLR_SHIFT (2)
0x014    STATUS        RO/W1C  [0] CONFIG_LOADED, [1] LOAD_PENDING, [2] BUSY,
                               [8] CFG_ERR, [9] FRAMING_ERR, [10] LENGTH_ERR, [11] OVERRUN
0x018    BURST_COUNT   RO      [15:0] bursts ended since the core reset, modulo 65,536
=======  ============  ======  =========================================================

Reset values are in parentheses. H0 and H1 are the numerators of the two
modulation indices over 16, so 4 and 5 give 4/16 and 5/16. OBS_LEN is the
observation window N and BCJR_LEN the BCJR window W, both in symbols.
METRIC_SHIFT and LLR_SHIFT are the right shifts of the specification's
Arithmetic section. A BURST_LEN of 0 leaves the length to TLAST.

Legal values are H0 and H1 from 1 to 15, OBS_LEN from 2 to 8 and BCJR_LEN
from 16 to 32. A write with a field out of range leaves the whole register
unchanged, sets CFG_ERR and ends with apb_slverr high. A write to ID or
BURST_COUNT, and any access to another address, ends with apb_slverr high,
changes nothing (CFG_ERR included) and reads 0.

STATUS bits:

===============  ========================================================================
bit              meaning
===============  ========================================================================
CONFIG_LOADED    the core holds a complete set of settings since its last reset
LOAD_PENDING     a set is waiting to cross or crossing to the core's pending copy (after a
                 write, after presetn, and from at most five pclk cycles after the release
                 of rst_n until the reload)
BUSY             a burst is open, or LLRs of an ended burst are still to be sent
CFG_ERR          sticky: a write was refused
FRAMING_ERR      sticky: a framing case of the table above
LENGTH_ERR       sticky: a burst did not end at BURST_LEN symbols
OVERRUN          sticky: a window found no free metric bank
===============  ========================================================================

Writing 1 to a sticky bit clears it. An event in the same pclk cycle as the
write that clears it leaves the bit set. At the rated clocks (76.8 MHz and
50 MHz), each core event reaches STATUS within 24 pclk cycles of the clk edge
that takes the sample that causes it, and BUSY and BURST_COUNT follow the
core within the same time.

Settings path
~~~~~~~~~~~~~

The register values cross to the core as one complete set by a request and
acknowledge handshake. A write marks the set as changed. When no transfer is
in progress, the APB side sends the whole set, and the core takes it into its
pending copy. LOAD_PENDING is 1 from the write until the core has taken a set
that holds it, which takes at most 400 ns at the rated clocks. The active
copy of a burst is the pending copy at the burst's first sample.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  ================================================================
case                                           outcome
=============================================  ================================================================
APB write while a set is in transit            the register takes the value at once; the set in transit is
                                               unchanged, and a second transfer follows it with the new value
APB write while a burst runs                   applies from the next burst whose first sample is taken after
                                               the core holds it
STATUS read in the pclk cycle that it updates  returns the value before the update; the read data is taken at
                                               the setup phase
W1C in the cycle of a new event                the bit stays set
two writes in one transfer window              the core takes the set as it is at the start of the transfer
=============================================  ================================================================

Resets
------

===============================  =================================================================================
reset                            outcome
===============================  =================================================================================
rst_n alone                      Every burst, metric bank and LLR in the core is dropped, and so is a set
                                 crossing to it. sample_tready and llr_tvalid are low from the assertion. The
                                 registers keep their values and take writes. No set crosses while rst_n is
                                 held. After the release the APB side sends the registers as they then stand,
                                 and sample_tready stays low until the core has taken them (CONFIG_LOADED).
                                 While rst_n is held, BUSY and BURST_COUNT keep their last values. They follow
                                 the core again within 24 pclk cycles of the release, BURST_COUNT from 0.
presetn alone                    The registers and sticky bits return to their reset values. The core keeps its
                                 pending copy, and a running burst keeps its active copy. The reset values then
                                 cross to the core as a normal set. CONFIG_LOADED, BUSY and BURST_COUNT read 0
                                 until the core's values arrive, within 24 pclk cycles of the release. A core
                                 event while presetn is held sets its bit after the release.
both                             as at power-up
===============================  =================================================================================

No port takes a transfer while the logic behind it is in reset: sample_tready
and llr_tvalid are low while rst_n is asserted and the two cycles after, and
apb_ready is low while presetn is asserted and the two pclk cycles after its
release, while the reset synchronizer lets the registers go. An APB transfer
whose setup phase is sampled at one of the first two rising pclk edges after
presetn is released is held by two wait states (first edge) or one (second
edge) and then ends normally. A sample offered in
the first cycle after rst_n is released waits for CONFIG_LOADED. At the rated
clocks CONFIG_LOADED is 1 within 300 ns of the later of the two releases.

Stalls
------

llr_tready can be low for up to ``56W`` cycles at a time (1,792 at W = 32,
896 at W = 16) without any loss, when it is high for at least ``112W``
cycles between two such stalls, with W the window length of the running
burst. A longer stall fills the LLR buffer, the recursions stop, and the
metric banks are not released. The window whose first sample then finds no
free bank ends the burst (OVERRUN): the burst's last LLR is the last of the
window before it and carries llr_tlast, the rest of the burst is discarded,
and the first sample of the next burst is taken once the stall has ended and
the start rule is met.

Test pins
---------

In functional operation test_mode and scan_en are 0. With test_mode at 1 the
APB registers are clocked by clk, both reset synchronizers are bypassed from
their ports, and every clock gate is open while scan_en is 1. With test_mode
at 1, rst_n and presetn must change only while clk is stopped. scan_en selects
shift in the scan flip-flops. The eight chains run from scan_in[i] to
scan_out[i] and are balanced to within one flip-flop.
