r19: make signoff of commit 0e1fdb6 from a clean clone
=======================================================

``make signoff`` ran at seven threads on a clean clone of commit
``0e1fdb6`` from 08:23 UTC, to give a release run of one commit. Its flow
files are those of r17 after the two ECO faults were fixed (``ed42301``,
``c1c2df6``), so it also shows whether r17 is reproduced.

Every figure of r17 came back: 176 markers after the main route, 816 nets
routed again in the ECO, 3,376 and 543 unmarked guides in its two antenna
rounds, and at sign-off setup -1.932 ns on 14 of 25,714 endpoints with the
same worst path, port skew 0.857 ns at the core reset synchronizer, one LVS
short, 9 antenna nets and the same DRC results. The verdict::

  SIGNOFF FAIL cpm_detector (not signed off): 21 passed; failed: rebuilt; open:
  routing, antenna, drc, lvs, slack, clocks, electrical

The check rebuilt passed the three Liberty models and failed the other five
views. Each differs from the committed view of r17 only in its first line,
which names the run (``of run r17`` against ``of run base``); the rest is
equal byte for byte (``diff`` of all five views without their first line).
``scripts/signoff.sh`` runs ``make handoff`` with the ``RUN`` of its own
environment, so a release run must be started as ``RUN=rNN make signoff``
for its views to carry the run's name. r19 and r20 were started without it.

r19 shows that the flow is repeatable at a fixed thread count from
synthesis to sign-off, so r17 stands as a run of one commit's flow, and
that r20's changes are the only cause of the differences between r17 and
r20.
