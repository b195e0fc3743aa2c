Runs
====

One row for each run that decided something. Slack is at ss_100C_1v60 for
setup and at the worst of ss_100C_1v60 and ff_n40C_1v95 for hold, with
estimated parasitics before routing and with sign-off's extraction in the
``signoff-*`` runs. Area is the standard-cell area without the macros (from
the sign-off runs on, with antenna diodes and without fill). DRC is the
count of the kit's deck on the GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``synth-trial``
     - 1b53ef0
     - synthesis, LANES 8 and 4
     -
     -
     -
     -
     -
     - 527,880 (LANES 8)
     - ``synth-trial.rst``
   * - ``place-0``
     - e524381
     - detailed placement and repair
     - -3.944
     - -110.2
     - -12.017 (false, see record)
     -
     -
     - 650,189
     - ``place-0.rst``
   * - ``place-1``
     - 40fb405
     - detailed placement and repair
     - -0.157
     - -0.157
     - 0.049
     -
     -
     - 653,566
     - ``place-1.rst``
   * - ``place-2``
     - 2e22f99
     - detailed placement and repair
     - -0.028
     - -0.028
     - 0.051
     - 825 (probe)
     -
     - 641,753
     - ``place-2.rst``
   * - ``cts-0``
     - 2e22f99
     - clock trees, balance and repair
     - 0.012
     - 0.000
     - 0.069
     -
     -
     - 680,530
     - ``cts-0.rst``
   * - ``route-0``
     - 6bc4155
     - global route and repair
     - -0.001
     - -0.001
     - 0.069
     - 0
     -
     - 691,803
     - ``route-0.rst``
   * - ``signoff-0``
     - bd26ded (RTL), routing stages of 0c1bc93 in first form
     - GDS, whole sign-off run (FAIL)
     - -0.328
     - -1.256
     - 0.035
     - 0
     - 2
     - 712,486
     - ``signoff-0.rst``
   * - ``signoff-1``
     - 3655a22 (RTL), 0c1bc93 (flow) with the ECO's clock repair removed
     - GDS, sign-off run stopped at ``drc``
     - 0.034
     - 0
     - 0.062
     - 0
     -
     -
     - ``signoff-1.rst``
   * - ``signoff-2``
     - 3655a22 (RTL), 0661262 (flow)
     - GDS, whole sign-off run (FAIL: clocks, electrical)
     - 0.021
     - 0
     - 0.047
     - 0
     - 0
     - 723,101
     - ``signoff-2.rst``
   * - ``cts-1``
     - 6928264 (flow), 37939a3 (RTL)
     - clock trees, balance and repair, global route
     - 0.025 (tree), -0.302 (global route)
     - 0.000, -0.816
     - 0.076, 0.057
     - 0
     -
     - 720,091 (tree), 736,106 (global route)
     - ``cts-1.rst``
   * - ``flow-1``
     - 6928264 (flow), 37939a3 (RTL)
     - GDS, no sign-off run (flow's own extraction)
     - 0.130
     - 0
     - 0.063
     - 0
     -
     - 757,640
     - ``flow-1.rst``
   * - ``signoff-3``
     - ba2bcc4, clean clone
     - GDS, whole sign-off run (FAIL: antenna, clocks)
     - 0.402
     - 0
     - 0.038
     - 0
     - 0
     - 757,448
     - ``signoff-3.rst``
   * - ``eco-0``
     - af1c6e5 (script), on ``signoff-3``'s database
     - functional ECO, GDS, whole sign-off run of ``scc_eco`` (FAIL)
     - -13.848
     - -27.2
     - 0.032
     -
     -
     - 760,725
     - ``eco-0.rst``
   * - ``flow-2``
     - ee9439a, on ``signoff-3``'s placed database
     - GDS; sign-off's clocks, antenna, slack and electrical checks only
     - 0.386
     - 0
     - 0.028
     - 0
     -
     - 758,023
     - ``flow-2.rst``
   * - ``eco-1``
     - ee9439a (script), on ``signoff-3``'s database
     - functional ECO, routed; flow's report only, no sign-off
     - -0.298
     -
     - 0.044
     -
     -
     -
     - ``eco-1.rst``
   * - ``signoff-4``
     - 534523a, clean clone
     - GDS, whole sign-off run (FAIL: antenna); ECO branch stopped
     - 0.386
     - 0
     - 0.031
     - 0
     - 0
     - 758,118
     - ``signoff-4.rst``
   * - ``signoff-5``
     - c2c8041, clone with ``signoff-4``'s build
     - final stage again, GDS, whole sign-off run (PASS)
     - 0.386
     - 0
     - 0.031
     - 0
     - 0
     - 758,131
     - ``signoff-5.rst``
   * - ``eco-2``
     - c2c8041, on ``signoff-5``'s database
     - functional ECO, GDS, sign-off stopped after 19 checks (electrical failed)
     - 0.062
     - 0
     - 0.026
     -
     -
     - 763,642 (flow)
     - ``eco-2.rst``
   * - ``eco-3``
     - 104e10f, on ``signoff-5``'s database
     - functional ECO, GDS, whole sign-off run of ``scc_eco`` (PASS)
     - 0.041
     - 0
     - 0.025
     - 0
     - 0
     - 763,715
     - ``eco-3.rst``
   * - ``signoff-6``
     - 2b2240c, clean clone, empty ``build/``
     - GDS, whole sign-off run of ``scc`` (PASS); ECO half stopped by hand in ``flow/eco.tcl``
     - 0.386
     - 0
     - 0.031
     - 0
     - 0
     - 758,131
     - ``signoff-6.rst``
   * - ``signoff-7``
     - 737d644, clean clone, empty ``build/``
     - GDS of the base (identical to ``signoff-6``), stopped by hand at the start of sign-off
     -
     -
     -
     - 0
     -
     -
     - ``signoff-7.rst``
   * - ``flow-3``
     - 737d644 (trials), a81d3c8, bc4ceda
     - trials on ``signoff-7``'s build: antennas on the global routes (128 nets over the rule after detailed routing, against 868), the timing ECO's repair, the ECO's antenna margin
     - +0.063 (global route)
     - 0.000
     - +0.058 (ff, global route)
     - 0
     -
     - 754,575 (global route, with diodes)
     - ``flow-3.rst``
   * - ``signoff-8``
     - bc4ceda, clean clone, empty ``build/``
     - base to GDS in 2 h 02 min, SIGNOFF FAIL on ``electrical`` (two nets over 1 ns); ECO stages; stopped by hand
     - +0.364
     - 0.000
     - +0.048
     - 0
     - 0
     - 755,586
     - ``signoff-8.rst``
   * - ``flow-4``
     - e6d3f1a (trials), 6a237c2
     - trials on ``flow-3`` trial D's build: cause of the nets over 1 ns of slew (global route detours round the SRAM channels), buffers at the far point of a detour (F: no pin over 1 ns in the final report, setup +0.420 at ss, ``electrical`` alone passes; F2), antenna repair on the ECO's global routes (E, stopped with DRT-1231)
     - +0.420 (F, final report; F2 -5.148 at global route)
     - 0.000
     - +0.054 (ff, F, final report)
     - 0
     -
     - 761,459 (F, final report)
     - ``flow-4.rst``
   * - ``flow-5``
     - 7cacbc7 (reads only)
     - reads of ``flow-4`` trial F's databases: ``detailed_route -no_pin_access`` after a small change aborts (signal 6, twice); the first global route's overflow lies on pattern routes straight over the lower SRAM row (3,321 of 4,568 tracks at round 2), and 177 nets end with a detour
     -
     -
     -
     - 0 at the end (2 gcells after round 22)
     -
     -
     - ``flow-5.rst``
   * - ``signoff-9``
     - 7cacbc7
     - ``make signoff`` in a clean clone beside the locked limits: base to GDS in 2 h 17 min, SIGNOFF PASS ``scc`` (29 checks recorded, 30 with the release bars), own targets 4 of 35 missed; ECO stage 2 h 28 min (five detailed routes), stopped by hand in the ECO's repair stage, so no ECO sign-off and no release
     - +0.415 (sign-off)
     - 0.000
     - +0.046 (ff, sign-off)
     - 0
     - 0
     - 761,459
     - ``signoff-9.rst``
   * - ``eco-4``
     - 7cacbc7
     - ``make eco_signoff`` in the clone of ``signoff-9`` on its build: the ECO's repair stage (37.2 min, two detailed routes), GDS and sign-off; SIGNOFF FAIL ``scc_eco``, 29 checks passed, setup at ss missed on the stall loop
     - -0.907 (sign-off, ss)
     - -1.763
     - +0.039 (ff, sign-off)
     -
     - 0
     - 765,837
     - ``eco-4.rst``
   * - ``flow-6``
     - ad6c67b, a1c751a, 1e1e3b5, 817ffa7
     - ECO trials on ``signoff-9``'s base: diodes on the global routes of the ECO's rerouted nets (trials G, G2); diodes left for the next route (trial 20: ECO stage 18.1 min, sign-off fails slack and slew, 129 nets left unrouted); the diode-name crash and its fix; a compare beside each bank (trial 21, stopped: over the limit of added cells); routed rounds after the route (trial 22: ECO stage 55.1 min, four detailed routes)
     - -0.916 (trial 20, sign-off, ss)
     -
     -
     -
     - 0 (trial 20)
     -
     - ``flow-6.rst``
   * - ``flow-7``
     - 1d28130 with the changes of 11c889a, 313e8c2 and 382a735
     - ECO trials on ``signoff-9``'s base: the compare on the registers in front of the replay multiplexers, selected by the stall register (52 copied gates, no setup miss at placement); the ECO route stopped with DRT-1231 after repair resized replay registers among the macro field's pin cells; tap buffers beside base registers instead, signed off as ``eco-5``
     - +0.56 (placement estimate, ss)
     -
     - +0.08 (placement estimate)
     -
     -
     -
     - ``flow-7.rst``
   * - ``signoff-10``
     - 11c889a, 382a735
     - ``make signoff`` in clean clones, started twice and stopped by hand (at the base's global placement, and at its ``eco_timing`` stage); no release. The base rebuilt bit for bit as in ``signoff-9``
     -
     -
     -
     -
     -
     -
     - ``signoff-10.rst``
   * - ``eco-5``
     - 6c8491c
     - ``make eco_signoff ECO_THREADS=4`` on a copy of ``signoff-9``'s base: register compare and tap buffers; SIGNOFF PASS ``scc_eco``, 30 checks; four-state simulation failed to compile, passing on the rewritten patch of the next commit
     - +0.448 (sign-off, ss)
     - 0
     - +0.040 (ff, sign-off)
     -
     - 0
     - 762,755
     - ``eco-5.rst``
   * - ``signoff-11``
     - f9388f6 (release 1.0)
     - release 1.0: ``make signoff`` in a clean clone beside the locked limits from an empty ``build/``, 5 h 01 min 36 s (budget 4 h 30 min; base to GDS 2 h 07 min). SIGNOFF PASS ``scc`` (29 recorded, 30 with the release bars) and ``scc_eco`` (30 recorded, 31 with the release bars); scan shift and four-state pass on both; own targets 4 of 35 and 4 of 37 missed (clock); views of both built. Base and ECO databases identical to ``signoff-9``'s and ``eco-5``'s
     - +0.415 (base), +0.448 (ECO), sign-off, ss
     - 0
     - +0.046 (base), +0.040 (ECO), ff, sign-off
     - 0
     - 0
     - 761,459 (base), 762,755 (ECO)
     - ``signoff-11.rst``
   * - ``signoff-12``
     - 67bf715, then 221317b
     - SRAM address and mask pins held to 0.045 ns by the own check ``sram_pin_slew`` (the timer rejects ``set_max_transition`` on pins, de19746). First base: bank 0's ``addr1[1]`` 0.0501 ns at ss over a 55 um global-route detour; the timing ECO routes such a net again inside a straight guide (221317b), 0.0424 ns at worst. ``make signoff``: SIGNOFF PASS ``scc`` with the release bars (30), recorded run lost ``routing`` to the out-of-memory killer (28 passed) and was run again alone: SIGNOFF PASS (29); ``scc_eco`` SIGNOFF PASS (30 recorded, 31 release); own targets 4 of 35 and 4 of 37 missed (clock)
     - +0.415 (base), +0.448 (ECO), sign-off, ss
     - 0
     - +0.046 (base), +0.039 (ECO), ff, sign-off
     - 0
     - 0
     - 761,459 (base), 762,737 (ECO)
     - ``signoff-12.rst``
   * - ``signoff-13``
     - 8c0acaf
     - ``make signoff`` in a clean clone beside the locked limits from an empty ``build/``, 3 h 12 min 15 s (budget 4 h 30 min; base to GDS 1 h 29 min). Sign-off reads a copy of the SRAM view with 0.045 ns on the address and mask pins and holds them to it (worst 0.0424 ns at ss). SIGNOFF PASS ``scc`` (29 recorded, 30 with the release bars) and ``scc_eco`` (30 recorded, 31 with the release bars); scan shift, four-state and ``sram_pin_slew`` pass on both; own targets 4 of 35 and 4 of 37 missed (clock). Final databases identical to ``signoff-12``'s
     - +0.415 (base), +0.448 (ECO), sign-off, ss
     - 0
     - +0.046 (base), +0.039 (ECO), ff, sign-off
     - 0
     - 0
     - 761,459 (base), 762,737 (ECO)
     - ``signoff-13.rst``
