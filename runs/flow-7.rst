Flow run flow-7
===============

Run ``flow-7`` tries the third fix of the ECO revision's setup miss at ss
(design review row F4: -0.907 ns on the stall loop in run ``eco-4``). It
starts from the base database of run ``signoff-9`` (commit 7cacbc7, base
``6_final.odb``), copied into a scratch build beside a clone of commit
1d28130 with the changed patches. ``make build/scc_eco/7_1_eco.odb
ECO_THREADS=8`` ran the ECO's synthesis and first stage. The machine was
shared with other runs, so the times are a guide.

The cause
---------

The compare of run ``eco-4`` reads the port-1 pins of the eight banks,
``stall ? replay : schedule``. The stall register selects every bank's
replay multiplexer, so its worst path (``runs/eco-4/paths_scc_eco/``) starts
at the stall register, spends 1.5 to 2.8 ns in the base's stall fan-out,
then 2.4 ns in a detour of the base's route on bank 5's pin net, reaches the
copied 8-to-1 multiplexers over up to 1.7 mm of wire, and returns to the
stall register's own input. Sizing does not close it, and a compare beside
each bank was over the limit of 150 added cells (``flow-6``, trial 21).

The change
----------

The compare is made on the registers in front of the multiplexers, the
read sequencer's ``read_addr`` and ``read_enable`` and each bank's replay
registers, and the stall register selects the result. This is the same
function, with the stall register at the last gate only. Each field of the
selected bank's word is read from one of two banks, since the read schedule
gives every bank the same x, y and z fields by bank bit, and every bank reads
at the same edges (specification, *ECO revision*). ``eco/rtl.patch`` gives
the bank's replay registers out on two new ports; the bank's logic is
unchanged.

Two forms were tried before this one and dropped:

- The same select with the word of the selected bank taken by an 8-to-1
  multiplexer from all eight banks: 94 copied gates, 108 buffers and 90
  resized drivers at placement (over the limit of 150 added cells), with
  replay-register wires of up to 2.0 mm. Its setup had no miss at the
  repair's 0.1 ns margin and +0.36 ns worst.
- The shared-field form written with a function and an assertion in
  ``scc_stall``: synthesis then gave ``scc_addr_weight`` 9,517 or 9,485
  cells instead of 9,607, so that the ECO copied over 4,000 cells of that
  unit (505 changed register inputs). The names that the extra code adds
  change the order in which Yosys hands the unit's cells to ABC. The patch
  therefore adds only plain assignments; with it, every unit but
  ``scc_stall`` has the base's cell count (``synth_cells.txt`` of both
  builds compared).

The replay register's instance name must stay the base's: with the register
itself on the bank's output port, synthesis named it
``replay_read$_SDFF_PN0_``, and the ECO took it for a new register (134
copied gates). The patch drives the ports from the internal registers.

ECO first stage
---------------

.. list-table::
   :header-rows: 1

   * - Figure (``flow/eco.tcl`` log)
     - ``eco-4`` patch (``flow-6``, trial 22)
     - Register compare (``flow-7``)
   * - Changed register inputs
     - 2
     - 2
   * - Copied gates
     - 58
     - 52
   * - Slew repair: buffers, resized drivers
     - 84, 89
     - 20, 34
   * - Setup repair at a 0.1 ns margin
     - 2 endpoints from -3.243 ns, 3 buffers and 42 resized, -0.664 ns left
     - none needed
   * - Worst setup and hold at placement
     - -0.66 ns, +0.08 ns
     - +0.56 ns, +0.08 ns
   * - Nets routed again, diodes on their global routes
     - 363, 450
     - 173, 15

The detailed route of this first stage stopped after 1 min 26 s of its first
iteration with ``[ERROR DRT-1231] Pin clkbuf_leaf_40_clk/X does not have
access point``. A copy of ``flow/eco.tcl`` that writes the database in
place of the route (same inputs, 8 threads) showed the cause: the slew repair
had resized three of bank 2's replay registers, the y field's taps, from
sdfxtp_1 to sdfxtp_4 (``replay_addr[3]`` to ``[5]``), and legalisation moved
``replay_addr[5]`` a row down. They sit among the pin cells of the macro
field beside ``clkbuf_leaf_40_clk``, and every net on a resized cell's pins
is routed again. The flow of commit 11c889a has this fault.

Two cures were tried on the same build with ``ECO_THREADS=4``:

- Every base cell held dont_touch while repair runs: repair stopped with
  ``RSZ-3006`` (no buffer in front of the loads of bank 1's
  ``replay_addr[2]``, whose base load is then untouchable). Holding only the
  base registers stopped it with ``RSZ-3009`` (no buffer on the output of
  ``u_stall.load_q``).
- Tap buffers: each new load more than 100 um from a base register that
  drives it gets a buf_2 of its own beside the register, so that the
  register's net gains only that buffer's input, and repair sizes and
  buffers the new net. 35 tap buffers went in (one load each). Repair then
  found 22 slew violations, resized 22 new cells and put 12 buffers on 20
  nets, resized no base register, found no setup violation and repaired one
  hold endpoint of the base by sizing; worst setup +0.56 ns and hold
  +0.08 ns at placement. 171 nets are routed again, with 25 diodes on their
  global routes. Cells added before the route: 52 copied, 35 tap buffers and
  12 repair buffers.

The trial went on as ``make eco_signoff ECO_THREADS=4``. The first stage
(``flow/eco.tcl`` of commit 382a735) took 58.9 min on 4 threads: its
detailed route was done 24.3 min in, without DRT-1231, and three antenna
rounds followed (7 nets, 1 net, then none, each one more detailed route).
Its own count: 100 cells added, none moved, 6 removed, 168 nets routed again
and 38 diodes added, no net over the antenna ratio (trial 22 of ``flow-6``,
with the pin compare: 145 added, 37 moved, 360 nets, 536 diodes).

The repair stage, the GDS and the sign-off of this trial are run ``eco-5``
(record ``runs/eco-5.rst``): SIGNOFF PASS with 30 checks, setup +0.448 ns at
ss.
