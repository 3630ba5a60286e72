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
one release run and two CI runs until 12:45. Both ran to the end with no
marker of the extra rules (``extra.lyrdb`` holds no item) and ``drc`` PASS:

.. list-table::
   :header-rows: 1

   * - top
     - extra rules
     - whole ``drc``
     - verdict
   * - release 1.5.1
     - 18,672 s, 0 errors
     - 19,982 s, 3 of 3 items
     - PASS
   * - release 1.5
     - 19,035 s, 0 errors
     - 20,384 s, 3 of 3 items
     - PASS

From the deck's log of release 1.5.1's top::

    Rule LBE.f: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 18671.74 seconds

With more than one job, sign-off splits the extra rules into six parts and
runs them side by side, each on one thread. A run on release 1.5.1's top
with ``-j 4``, now the default of ``make extra-rules-drc``
(``EXTRA_DRC_JOBS``), started at 15:36. Four of the six parts and the three
main decks finished with no marker in 4 to 10 minutes each. It was stopped
at 16:32, with parts 0 and 4 still running after 51 minutes, once the
one-thread runs had given their verdicts.
