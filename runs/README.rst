Runs
====

One row for each run that decided something. Slack is at ss_100C_1v60 for
setup and at the worst of ss_100C_1v60 and ff_n40C_1v95 for hold, with
estimated parasitics before routing. Area is the standard-cell area without
the macros.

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
