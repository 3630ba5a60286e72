First runs of the timing, power and correlation checks
=====================================================

The four project checks of ``doc/checks.rst`` were run on two routed sets of
both levels. The set in ``build/corr`` and ``build/hrx`` has whole sign-off
runs of its own (the partition's ended FAIL on gatesim and mutants, the top's
had not ended), so the checks read sign-off's extraction there. The earlier
set in ``build/alt`` has none, so the checks read the flow's ``final.spef``.

Flat timing
-----------

With sign-off's parasitics, one endpoint fails setup in ``func`` at the slow
corner. It lies inside the top and not on a partition edge, and the top's own
sign-off timing gives the same slack to the picosecond::

    flat_timing: FAIL: negative slack: func_slow_1p08V_125C setup WNS -0.153 ns
    slack  max  setup  0  -0.152948  u_stream_input.word[18]$_DFF_P_/SCD  scan_lockup_0/Q

The path runs from a scan lockup latch to a scan data pin, which the
functional mode still times. The worst paths across the partition edge keep
0.914 ns of setup (``u_corr3`` readback into ``u_rebuild_sum``) and 0.199 ns
of hold (broadcast registers into ``u_corr1``'s schedule, fast corner).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - ``build/alt``, flow SPEF: setup / hold WNS (ns)
     - ``build``, sign-off SPEF: setup / hold WNS (ns)
   * - func, slow
     - 0.004 / 0.200
     - -0.153 / 0.296
   * - shift, slow
     - 15.245 / 0.200
     - 15.088 / 0.296
   * - func, fast
     - 1.990 / 0.069
     - 1.929 / 0.078
   * - shift, fast
     - 17.232 / 0.069
     - 17.170 / 0.078

Each mode and corner took 111 to 140 s in sta, 9 to 10 minutes in all.

Layer RC correlation
--------------------

No layer meets its target on either set. Against the flow's own extraction
the estimate is pessimistic, because the estimate's resistance is about twice
the extracted one while its capacitance agrees within 2% (``net1941``:
1,433 against 728 ohm, 0.224 against 0.221 pF). Against sign-off's typical
extraction, whose via cuts count 20 ohm, the partition's estimate turns
optimistic.

.. list-table::
   :header-rows: 1

   * - Level and layer
     - Nets
     - ``build/alt``: median error, share within 20%
     - ``build``: median error, share within 20%
   * - laurel_corr Metal2
     - 35 to 53
     - +89.3%, 0.0%
     - -27.0%, 22.9%
   * - laurel_corr Metal3
     - 284 to 290
     - +30.0%, 35.2%
     - -45.3%, 10.9%
   * - laurel_corr Metal4
     - 1,133 to 1,316
     - +61.1%, 3.1%
     - -26.7%, 32.1%
   * - laurel_corr Metal5
     - 1,098 to 1,121
     - +30.9%, 31.1%
     - -41.9%, 12.7%
   * - laurel_hrx Metal2
     - 48 to 61
     - +136.1%, 3.3%
     - +68.8%, 10.4%
   * - laurel_hrx Metal3
     - 900 to 959
     - +55.8%, 21.7%
     - +0.3%, 29.8%
   * - laurel_hrx Metal4
     - 315 to 332
     - +104.9%, 2.2%
     - +18.5%, 30.4%
   * - laurel_hrx Metal5
     - 1,329 to 1,343
     - +50.1%, 25.2%
     - -8.4%, 24.5%
   * - laurel_hrx TopMetal1
     - 2
     - none
     - +109.7%, 0.0%

The platform's ``setRC.tcl`` sets no resistance or capacitance for
TopMetal1, which the top routes on. The check takes 10 s.

Stage margins
-------------

The partition follows its global-route slack closely under the layout
constraints (mean change -0.03 to +0.09 ns, largest 0.58 ns). The top moves
more, mostly at the 512x32 buffer inputs, whose setup slack grows by up to
0.79 ns once routed. No endpoint that kept 0.3 ns at global route fails a
sign-off mode.

.. list-table::
   :header-rows: 1

   * - Set
     - Endpoints over 0.3 ns
     - Kept 0.3 ns and fail sign-off
     - Time
   * - ``build/alt``
     - 146
     - 0
     - 3 min
   * - ``build``
     - 73
     - 0
     - 1 min

Between 33 and 200 endpoints of each list are scan enable pins, which both
sign-off modes hold by case analysis. They are counted without being judged.

IR drop over both levels
------------------------

The partition's sign-off run gives 0.611 mV on VDD and 0.581 mV on VSS
(0.051%). The top's run had not written its report, so the check fails as it
cannot run::

    ir_hierarchy: FAIL: cannot run, build/signoff/laurel_hrx/report.json is missing

The top's ir step had already written its voltages. Read by hand, the top
drops 0.303 mV on VDD and 0.294 mV on VSS at ``u_corr3`` (0.71 and 0.73 mV
at its worst cells), so the sum over both levels comes to about 0.91 mV
(0.076%), far inside the 30 mV budget. Run ``make ir-hierarchy`` again once
the top's report is written.

Faulty inputs
-------------

Each ``-bad`` target failed its faulty input for the expected reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``flat-timing-bad``
     - func, slow setup WNS -1.683 ns, TNS -1,620 ns at a 6 ns core period
   * - ``ir-hierarchy-bad``
     - VDD 31.2 mV (2.60%) over the 30 mV budget
   * - ``rc-correlation-bad``
     - the estimate against itself passes at 0.0% on every layer, and with
       doubled capacitance every layer fails (-39% to -44%)
   * - ``stage-margins-bad``
     - 1,599 endpoints moved more than 0.3 ns

Unchecked
---------

``make signoff`` was not run from a clean checkout, because it rebuilds both
levels and runs two whole sign-off runs. Its step loop (``make
signoff-steps``) was run with the checks alone. The second target of the
stage margins has not yet met an endpoint that fails sign-off.
