Flow run flow-1
===============

Run ``flow-1``: ``make gds THREADS=8`` on the reset-stage RTL (commit
37939a3) with the flow of commit 6928264 (per-corner parasitics, 800 um
split, clock gate copies, clock nets on met3 and met4), from synthesis to
GDS, without a sign-off run. It was built to see the electrical misses after
extraction before the closing run. Timing is the flow's own, with the
parasitics that ``flow/extract.tcl`` took with the kit's maximum and minimum
RC rules. Excerpts are in ``runs/flow-1/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (flow's final report)
     - flow-1
   * - Setup at ss, final
     - -0.036 ns
     - +0.130 ns
   * - Hold at ss / ff, final
     - +0.330 / +0.048 ns
     - +0.392 / +0.063 ns
   * - Slew misses at ss, before the timing ECO
     - not recorded
     - 51 pins (and 2 fanout, 1 capacitance miss)
   * - Slew misses at ss, final
     - 572 pins in sign-off
     - 24 pins (and 1 fanout, 1 capacitance miss)
   * - ``clk`` registers, p10 to p90 (mean)
     - 5.520 to 5.908 (5.734) ns
     - 5.003 to 5.473 (5.199) ns
   * - Antenna rounds after detailed routing
     - 1,093, 210, 46, 15 nets
     - 938, 84, 14, 2 nets
   * - Cells, cell area
     - 90,048, 723,101 um2
     - 88,200, 757,640 um2

Setup at global route read -0.302 ns with the fitted layer figures, and
+0.119 ns on the extraction of the routed block, so the global-route estimate
is now on the pessimistic side.

What was left
-------------

The 24 slew misses at the end fall on a few nets and two ties
(``runs/flow-1/final_electrical.txt``)::

    _057491_/S                              1.00    2.59   -1.59 (VIOLATED)
    g_bank[5].u_bank.u_sram/web0            1.00    1.55   -0.55 (VIOLATED)
    g_bank[1].u_bank.u_sram/web0            1.00    1.42   -0.42 (VIOLATED)
    _090224_/A2                             1.00    1.35   -0.35 (VIOLATED)
    g_bank[0].u_bank.u_sram/dout1[16]         4     12     -8 (VIOLATED)

- ``net26252``: a buf_4 (``place26253``) into nine multiplexer selects along
  the east edge of the west macro column. Its half perimeter is 0.46 mm, but
  the extracted net has 0.41 pF and 4.1 kohm, about 2.2 mm of route. The
  timing ECO repairs slew on placement estimates and never sees the detour.
- ``web0`` of banks 1 and 5: tied low by a conb_1 that the placer left 1 mm
  below the macro, with 22 antenna diodes on the wire.
- Two read data nets (``dout1`` of banks 0 and 6) carried 11 and 9 antenna
  diodes, so the macro pin saw a fanout of 12 against its limit of 4. The LEF
  copy gave the SRAM outputs no diffusion, so the antenna check saw each read
  data register's gate unprotected.

Fixes
-----

- The LEF copy gives every SRAM output ``ANTENNADIFFAREA 0.5`` (commit
  0a57e54).
- Each ``web0`` tie is placed at its pin before global placement (0a57e54).
- The timing ECO repairs slew a second time on the extracted parasitics,
  without clkbuf_2 and buf_2 (ba2bcc4).
- Review case E1 moved the stall register into the central channel halfway
  up the macro field (0a57e54). In this run it sat in the logic band.

Each of these changes the placement, so they are judged by the closing run
and not by this one.

Stage times
-----------

At eight threads, with a second build running beside it for part of the
time: synthesis 2 min, floorplan to power grid 1 min, global placement
9.5 min, placement and repair 4.5 min, clock trees 2 min, global route 7.5 min,
detailed route 14 min, three antenna rounds 18.5 min, extraction 1 min, timing
ECO 25.5 min, fill, extraction and reports 2 min, GDS 1 min.
