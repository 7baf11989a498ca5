r37 and r38: extraction against the sign-off, and a buffer on a macro
======================================================================

Run r37 was ``make signoff`` on a clean clone of ``6145257`` at seven
threads. It was stopped by hand in the clock-tree stage once the extraction
change below was committed, since up to the ECO it runs the same flow as r38.

Setup path of r33
-----------------

r33 failed setup at ss in func by 0.068 ns on one endpoint, while the
project's final report read +0.157 ns. The worst path ends in a buf_12 with
36 loads (net11531, from ``place11534``) and the D pin of
``u_branch_metric_unit.g_lane[1].u_lane.ref_i[1]``. The path was timed on
r33's final database with three extractions of it:

=========================================  ==============  ==============  ===========
extraction of 6_final.odb                  last wire (ns)  path slack      WNS (ns)
=========================================  ==============  ==============  ===========
final report (platform pattern rules)      0.360           +0.291          +0.157
kit's maximum rules                        0.479           -0.065          -0.065
kit's maximum rules and cut resistances    0.479           -0.068          -0.068
=========================================  ==============  ==============  ===========

The last extraction equals the sign-off's SPEF of the slow corner apart from
its date line. So the 0.225 ns between the final report and the sign-off is
almost all the rules file: the final report uses the platform's pattern
rules, and the project's final timing and clock report had read that SPEF
for both corners. The cut resistances
add 3 ps on this path. Commit ``fe0d4b4`` sets them (from the kit's typical
resistance deck) in the ECO's extraction and in the hand-off SPEFs, and the
clock report and idle-power figure now read the hand-off SPEFs of their
corners instead of the final report's.

The ECO had judged the path on its own extraction with the maximum rules.
Its second round started from a database on which net11531 was 1,305 um
long, and the round routed the net again after a cell on it moved, to
1,809 um:

==============  ==========  ==========
database        loads       wire (um)
==============  ==========  ==========
5_2_drt         25          1,684.5
5_2_eco_1       36          1,304.9
6_final         36          1,809.3
==============  ==========  ==========

No extraction followed the last round, so a net that the last round routed
again reached the sign-off unjudged. That is the cause of r33's miss. The
ECO now extracts the last round's result and judges it (``make eco-judge``,
``FLW-1000``), and runs one more round when any setup, hold, slew,
capacitance or shift-mode hold miss is found. On r33's last round the
judgement reads what the sign-off's slack and electrical groups found:

.. code-block:: text

   [INFO FLW-1000] .../5_2_eco_2.odb: setup -0.068 hold 0.081 slew 214 capacitance 2 shift 0

Run r39 was started before this change and does not have it.

Clock figures of r33 on the corner extractions
----------------------------------------------

``scripts/clock_report.tcl`` on r33's final database, with the kit's
maximum rules at ss and minimum rules at ff (both with cut resistances):

======  ======  =========  =========  =========  =========
clock   corner  min (ns)   mean (ns)  max (ns)   skew (ns)
======  ======  =========  =========  =========  =========
clk     ss      3.545      3.870      4.217      0.672
clk     ff      1.275      1.399      1.554      0.279
pclk    ss      2.464      2.559      2.606      0.142
pclk    ff      0.864      0.893      0.911      0.047
======  ======  =========  =========  =========  =========

On the final report's extraction r33 had read 0.614 ns of skew and 4.117 ns
of insertion at ss, so the figures in the r33 record are optimistic by
0.058 and 0.100 ns.

r38: a repair buffer on a macro
-------------------------------

r38 was ``make signoff`` on a clean clone of ``fe0d4b4`` at seven threads.
It stopped in the global-route stage, in the legalization after the stock
repair:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire20742
   [ERROR DPL-0036] Detailed placement failed.

This is the failure of r36's first attempt, which the met4 obstructions of
the bank faces now bring into every run, since they change the global route
that the repair reads. The repair had put ``wire20742``, a buf_16, at
(1,821.14, 21.76) um, on the south edge of metric bank 3. The nearest row is
further than the legalizer searches (500 sites across, 100 rows up or down),
so the cell has no legal site.

Commit ``c22b246`` wraps ``detailed_placement`` in the global-route hook, so
that a cell overlapping a macro is first moved just outside the macro's
nearest face that lies in the core (``FLW-0999``). On the database that r38
stopped on, saved before the failing call, the legalization then placed every
cell:

.. code-block:: text

   [INFO FLW-0999] wire20742 moved off u_metric_bank_switch.u_metric_bank3.u_sram to (1610.92, 21.76) um
   Total Placement Failures:          0
   max displacement           23.0 u

Not run on this fix: the rest of the global-route stage (run r39 is the
first).
