Views check of release 1.4
==========================

``make views-check`` times the top twice in each mode and corner, once flat
with the partition's netlist and SPEF below each of the four copies and once
on the partition's Liberty model, and compares every endpoint within
0.015 ns. In the release run of 1.4 (commit 99337eb) the worst slacks agreed
(+0.327 ns setup, +0.039 ns hold), but three inputs of ``u_corr1`` missed::

   mode/corner            check endpoints  flat WNS  views WNS    diff worst diff  over  worst endpoint
   func_slow_1p08V_125C   setup      6136     0.327      0.327  +0.000     -0.097     3  u_corr1/pk_req
   func_typ_1p20V_25C     setup      6136     2.037      2.037  +0.000     -0.061     3  u_corr1/cfg_ref_valid
   func_fast_1p32V_m40C   setup      6136     2.574      2.574  +0.000     -0.040     6  u_corr1/cfg_ref_valid
   views_check: FAIL: 6 differences beyond 0.015 ns or gaps between the views and flat timing

The runs below were made on copies of that run's routed layouts and sign-off
runs of the partition and the base top (``build/hrx``, not the ECO top). The
working tree's RTL differs from the release in the top's configuration
decoder, so make would have synthesized the top again. ``flow/views.py`` was
therefore run directly, with the arguments that ``make views`` gives it and
the base top in place of the ECO top (``PNR_RUN`` is the router's command
from the tools' make file)::

   $PYTHON_EXE flow/views.py \
       --level laurel_corr build/corr RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_64x64_c2_bm_bist \
       --level laurel_hrx build/hrx RM_IHPSG13_1P_512x32_c2_bm_bist --run laurel_hrx laurel_hrx \
       --partition-lef build/corr/abstract/laurel_corr.lef --signoff-dir build/signoff \
       --tech-dir build/tech --layer-rc flow/layer_rc.tcl \
       --stage-report build/checks/stage/report.txt --pnr "$PNR_RUN" \
       --openroad "openroad -no_splash -no_init -threads 2 -exit" --out build/views

The partition's three Liberty files came out byte-equal to the release
run's. The check on these views at commit f3be150 failed with the same three
pins at each corner and the same differences, and at the fast corner the
same three pins of ``u_corr2`` were also off by 0.033 ns.

Cause
-----

The lines below come from timer sessions (``sta``, 4 threads) that read the
same netlists, SPEF and SDC as the check's two sessions, at the slow corner
in the functional mode, on the views of commit f3be150. The pin slacks were
printed with ``get_property`` and the paths with ``find_timing_paths
-through``.

The boundary is the same in both sessions. At every copy the three inputs
have the same fall slew and arrival flat and on the views, within 0.2 ps,
and the slews of ``u_corr1`` lie within those of the other copies:

.. list-table:: Slow corner, functional mode, fall
   :header-rows: 1

   * - pin
     - top net
     - slew, flat and views (ns)
     - arrival, flat / views (ns)
   * - ``u_corr1/pk_req``
     - ``net3189``
     - 0.237
     - 3.4712 / 3.4710
   * - ``u_corr1/cfg_valid``
     - ``net3775``
     - 0.300
     - 3.4437 / 3.4436
   * - ``u_corr1/cfg_ref_valid``
     - ``net3217``
     - 0.305
     - 3.4189 / 3.4188
   * - the same pins of ``u_corr0``, ``u_corr2``, ``u_corr3``
     -
     - 0.178 to 0.406
     - 3.30 to 4.76, equal within 0.2 ps

The model's setup tables for these pins are indexed by the clock slew and
the pin's slew up to 2.507 ns, so the lookup at 0.12 ns and 0.24 ns lies
inside the table and nothing is extrapolated.

``report_checks -path_delay max -through [get_pins u_corr1/pk_req]
-format full_clock_expanded`` gives the same slack in both sessions. Flat,
the path ends at the interface clock gate::

                    0.2368    0.0073    3.4712 v u_corr1/input10497/A (sg13g2_buf_2)
                    0.1046    0.0008    4.2642 v u_corr1/u_interface_gate.u_cell/GATE (sg13g2_slgcp_1)
                              0.0568   10.3798   clock reconvergence pessimism
                             -0.2168   10.1631   library setup time
                                        5.8989   slack (MET)

and on the views it ends at the model's pin::

                    0.2368    0.0071    3.4710 v u_corr1/pk_req (laurel_corr)
                              0.0568    9.5951   clock reconvergence pessimism
                             -0.2249    9.3702   library setup time
                                        5.8992   slack (MET)

The model is therefore right, and the flat figure in the check was not.
``flow/flat_timing.tcl`` read the slack at a partition pin as the
``slack_max`` property of the cell pins that the pin feeds. At ``u_corr1`` that
property is 0.097 ns above the worst path through the same pin, while at
the other copies the two agree::

   pin u_corr1/pk_req input10497/A slack_max 5.996140 slack_max_rise 6.059245 slack_max_fall 5.996140
     path 5.8989 to u_corr1/u_interface_gate.u_cell/GATE
   pin u_corr0/pk_req input10497/A slack_max 5.444242 slack_max_rise 5.506506 slack_max_fall 5.444242
     path 5.4442 to u_corr0/u_interface_gate.u_cell/GATE

The worst path into ``u_corr1``'s clock gate starts inside the copy and
shares more of the clock tree with the gate, so it has more clock
reconvergence credit than the paths from the top::

   u_corr1/u_interface_gate.u_cell/GATE (sg13g2_slgcp_1)   10.2603    4.6385    5.6218 (MET)
   Startpoint: u_corr1/u_schedule.peak_request$_DFF_PN0_
                          0.1541   10.4771   clock reconvergence pessimism

The difference, 0.1541 less 0.0568 ns, is the 0.097 ns of the miss. The
pin's required time carried the credit of that other startpoint. With the
credit turned off (``sta::set_crpr_enabled 0``) the property and the worst
path agree at all twelve pins, 5.8421 ns at ``u_corr1/pk_req``. Which arrival
the gate keeps depends on the layout and the corner, so ``u_corr2`` shows
the same error at the fast corner only, and release 1.3's layouts may simply
not have met it. The error can go either way, so it could also have hidden
a real fault of the model.

The views were written as the timer requires. ``flow/views.py`` and the
partition's views in the Makefile run ``flow/abstract.tcl`` in a session of
its own for each corner, and the fast session's log reads only the fast
libraries. The first clock-to-output value of ``pk_rvalid`` is 1.968, 1.232
and 0.823 ns in the slow, typical and fast models.

Fix
---

``flow/flat_timing.tcl`` now takes each partition pin's slack from the worst
path through the pin (``find_timing_paths -path_delay min_max -through``),
the way both sessions report their own endpoints. The search took 0.13 s a
pin on 4 threads and about 0.2 s on 2, which adds about two minutes to each
flat session for its 684 pins. Only ``flow/views_check.py`` asks for it, so
``make flat-timing``, which does not read the pins, runs as before.

The checks were run at commit ccc3b3b on the views above, with each timer
session on 2 threads (4 for the SDC check)::

   make views-check STA_RUN="sta -no_init -no_splash -threads 2 -exit"
   make views-check-bad STA_RUN="sta -no_init -no_splash -threads 2 -exit"
   make views-sdc-check views-sdc-check-bad STA_RUN="sta -no_init -no_splash -threads 4 -exit"
   make flat-timing flat-timing-bad STA_RUN="sta -no_init -no_splash -threads 4 -exit"

.. list-table:: Base top of release 1.4, largest endpoint difference, views less flat
   :header-rows: 1

   * - mode, corner
     - check
     - flat WNS (ns)
     - before: difference (ns), endpoints over
     - after: difference (ns), endpoints over
   * - func, slow
     - setup
     - 0.327
     - -0.097, 3
     - -0.004, 0
   * - func, slow
     - hold
     - 0.193
     - -0.001, 0
     - -0.001, 0
   * - func, typical
     - setup
     - 2.037
     - -0.061, 3
     - -0.004, 0
   * - func, typical
     - hold
     - 0.107
     - -0.001, 0
     - -0.001, 0
   * - func, fast
     - setup
     - 2.574
     - -0.040, 6
     - -0.003, 0
   * - func, fast
     - hold
     - 0.039
     - -0.001, 0
     - -0.001, 0

The shift mode gave the same differences (largest -0.005 ns after the fix).
The views WNS equalled the flat WNS in every row. At ``u_corr1/pk_req`` the
flat slack went from 5.9961 to 5.8989 ns against 5.8992 ns on the views.
``make views-check`` ended with
``views_check: PASS: 12 mode, corner and check figures within 0.015 ns at
every endpoint`` in 640 s (221 s before the fix). ``views-check-bad``
still failed, with 501 setup and 499 hold endpoints off by up to 1.815 ns
and a views hold WNS of -0.411 ns against +0.039 ns flat.
``views-sdc-check`` passed on both levels and its bad twin reported all
three faults. ``make flat-timing`` passed and ``flat-timing-bad`` failed
at -2.272 ns.

The release run's own views, with the ECO top, were checked as well at
ccc3b3b, by ``flow/views_check.py`` with the arguments that ``make
views-check`` gives and ``--views`` on those views, which were only read. It passed with every endpoint
within 0.005 ns and the same worst slacks as the release run.

Not checked
-----------

New views were built on the base top only, since the mainline drops ECO 2,
while ``views.mk`` still takes the ECO top by default. No sign-off run was
made, and the layouts were not rebuilt. Release 1.3's layouts were not
timed again, so why they agreed is not shown.
