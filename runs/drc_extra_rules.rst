Top-level DRC with the kit's extra rules
========================================

Sign-off runs the kit's main DRC rules on the top, and a release run of over
10,000 cells leaves the extra rules out. The extra rules were run once on the
release layout of the top, in the background, with ``make extra-rules-drc``
(``signoff/laurel_hrx_extra_rules.toml``: ``--only drc``, the extra rules on,
``patience = 8``). The target copies the routed top, its netlist and the
partition's GDS, views and sign-off report into ``build/extra_drc`` first, so
that later builds cannot change the layout under a run of hours. The copy was
taken at 11:46 from the layout that the release run of commit 836550e later
rebuilt: the top's DEF has the same SHA-256 (``420c176bd7696843...``) in both,
and the partition's GDS passed DRC and LVS in its own sign-off run of the
same layout.

Sign-off held the GDS to the database, then started the kit's
``sg13g2_maximal.drc`` in KLayout on the flat top, on one thread, at 11:50.

The extra rules ran to the end at 15:35, after 13,498 s (3 hours 45
minutes) on one thread, with 7.1 GB of memory at the peak. All 292 rules of
the run gave no marker, and its report (``extra.lyrdb``) holds 272 rule
categories and no item. From the deck's log::

    Rule NW.c1.dig: 0 error(s)
    Rule LBE.f: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 13497.85 seconds

The same sign-off run then went on to the well and front-end decks, which
were still running when this record was written, so the run's own verdict
is not recorded here. Those decks belong to the kit's main rules, which
passed on this layout in the release run.

The main rules of the same layout pass in the release run (``drc``, 3 of 3
items, 735 s).

Releases 1.5 and 1.5.1
----------------------

``make extra-rules-drc`` was started at 10:55 on release 1.5.1's top (the
clean build of 2044dc7, top DEF ``2e8116e0...``, the layout that the release
run of ed99dd7 rebuilt) and at 10:56 on release 1.5's top (a build of
8c2536c, top DEF ``097ad69a...``), each on one thread. The machine also ran
one release run and two CI runs until 12:45 and was otherwise quiet. By
16:05 each had used 5 h 06 min of processor time, against 3 h 45 min for
release 1.0's top and about 4 h 07 min for release 1.4's ECO top, and
neither had written a report. An earlier pair of runs on the same two tops
had been stopped after about 4.5 hours as well.

With more than one job, sign-off splits the extra rules into six parts and
runs them side by side, each on one thread, with the well, front-end and
back-end decks beside them. A third run on release 1.5.1's top with
``-j 4``, now the default of ``make extra-rules-drc`` (``EXTRA_DRC_JOBS``),
started at 15:36. By 16:05 four of the six parts and the three main decks
had finished with no marker, each in 4 to 10 minutes::

    Rule LU.a: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 584.92 seconds

Parts 0 and 4 were still running at that time, each after 27 minutes on its
thread. Every run was stopped with the session, so no verdict is recorded
for either top. The two remaining parts hold the rules that keep a
one-thread run going for hours. A run with ``-j 4`` started alone at the
beginning of a session should reach its verdict.

