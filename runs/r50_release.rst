r50: release run of a8b6bd6
===========================

``RUN=r50 THREADS=12 make signoff`` ran on a clean clone of ``a8b6bd6``
from 10:25 to 15:37. It is the first release run of the commit that
carries the hand-off views of r47 written by the scripts of ``90f8e4d``.
Trial r51 ran beside it at three threads.

.. code-block:: text

   SIGNOFF FAIL cpm_detector (not signed off): 28 passed; failed: rebuilt; open: electrical; not applicable: frozen, levels, faults, record

The rebuilt group compared all eight views and found them equal. It fails
only on its pending row, which the run made stale::

  fail pending/*: nothing fails under the pending row cpm_detector:rebuilt: remove the row

The row is removed. Electrical stays open with the 62 slew pins of r47.

Repeatability
-------------

The flow's databases after the clock tree, the global route and the
detailed route (``4_cts.odb``, ``5_1_grt.odb``, ``5_2_drt.odb``) are equal
byte for byte to r47's, which ran the same design files at the same thread
count. Each ECO round read the same figures as r47's (judgements of rounds
2 and 3: 182 and 62 slew pins, setup +0.032 ns, hold +0.083 and
+0.084 ns). The sign-off summary differs from r47's only where the
pending rows changed (the rebuilt and antenna groups and the reason quoted
under electrical), in the count of groups passed, and in the times and
order in which the groups finished. Of the hand-off files that the manifest
lists, the SPEF files differ from r47's only in their date line, and the
GDS in the time stamps of its library and structure records (3,000 bytes
of 180,570,036). The layout picture drawn from r50's GDS equals r47's byte
for byte.

The committed manifest is now r50's, which names the run. The views that
it lists are unchanged.

Results
-------

===========================  ==========================  ==========================
item                         r47 (c0a7794)               r50 (a8b6bd6)
===========================  ==========================  ==========================
setup, hold (sign-off)       +0.032, +0.075 ns           +0.032, +0.075 ns
slew pins over 1 ns at ss    62, worst 1.31 ns           62, worst 1.31 ns
antenna nets                 none                        none
routing, DRC, LVS            pass                        pass
static IR drop, worst rail   0.99% (17.8 mV)             0.99% (17.8 mV)
router markers, main route   7                           7
clk skew, insertion at ss    0.724, 4.259 ns             0.724, 4.259 ns
clk skew, insertion at ff    0.294, 1.556 ns             0.294, 1.556 ns
clock trunk shapes below     19,473 of 30,469            19,473 of 30,469
met3 (routed-DEF check)
scan shift, four-state       pass, pass                  pass, pass
idle power                   6.9%                        6.9% (5.935 of 86.331 mW)
===========================  ==========================  ==========================

The sign-off summary is in ``runs/r50/signoff_summary.txt`` and the clock
report in ``runs/r50/clock_report.txt``. The steps of ``make signoff``
that failed are the clock-tree stage's clock report and the routed-DEF
check after routing (both on the clock limits and the trunk shapes above),
the sign-off, the routed-DEF check of the final DEF and the final clock
report. The floorplan check of the final database, the scan shift
simulation (327 s), the four-state simulation and the idle-power check
passed. The detailed route took 33 min and the ECO 2 h 51 min, against
3 h 48 min for r47's ECO, with trials at three to eleven threads beside
it.
