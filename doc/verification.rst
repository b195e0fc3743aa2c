Verification
============

The testbench ``scc_tb`` checks the RTL of ``scc`` against a bit-exact
reference model (``tb/scc_model_pkg.sv``), both written from the interface
note. Every point that leaves the block is compared with the model's point of
the same cluster, in order. The model holds its own image of the grid and of
the constants, updated by the AXI writes that the bench makes.

These checks run in every cycle of every run:

- ``mon_out`` equals ``mon_in`` of two ``clk`` edges earlier, from the third
  edge after power-up, in both resets, stalls and full backpressure.
- ``pt_valid`` and ``pt_data`` hold until the transfer, and no output moves
  between rising edges.
- Transfers are counted at the ports by the valid/ready rule, so a cluster
  lost or a point repeated at a stall is seen.
- ``clu_ready`` is low while ``rst_n`` is low, and no AXI ready or valid is
  high while ``s_axi_aresetn`` is low.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Contents
   * - ``workload``
     - Full grid load, then 3,000 points with no backpressure and
       ``clu_valid`` always high. Prints ``FIGURE cycles_per_point`` and
       ``FIGURE latency_cycles``, measured at the ports, and the window of the
       traffic for the power analysis.
   * - ``backpressure``
     - Random ``pt_ready`` and gaps on ``clu_valid``. A backpressure stall
       placed at every read cycle of a point in turn. ``STATUS.BUSY`` with one
       point held at each stage.
   * - ``gridwrite``
     - Single grid writes in traffic (to nodes that no point in flight uses,
       or the same value), with byte strobes. A write stall placed at every
       read cycle of a point in turn. ``CTRL.LOAD`` in traffic.
   * - ``edges``
     - Exact clamp values on every axis, rows above 151, pad and time limits,
       time before ``T0``, extreme constants, and 24 random constant sets with
       clusters aimed at the carries of the coordinate products.
   * - ``core_reset``
     - ``rst_n`` alone in traffic, in full backpressure, in a grid load, and
       before, during and after a grid write. A one-cycle pulse at each of 16
       edges after a transfer in a full pipeline, and with the output buffer
       held. A one-cycle pulse between two ``s_axi_aclk`` edges during a grid
       write. The first cluster and the first grid write after the reset.
   * - ``axi_reset``
     - ``s_axi_aresetn`` alone in traffic (the points in flight complete with
       their constants), with B and R waiting, and around grid writes. The
       first AXI access at the first allowed edge.
   * - ``axi``
     - AW and W in both orders, held B and R, DECERR, SLVERR on a grid read,
       ``ID``, byte strobes, a read and a write of one register in one cycle.
   * - ``random`` (seeds 1 and 2)
     - Mixed traffic, grid writes and both resets.

Results
-------

On commit e524381, ``signoff run signoff/scc.toml --only
lock,design,bench,mutants`` passes every run: 8 cycles per point and a
latency of 24 cycles. The default draw of mutants is 30 of 30 over all
modules and 19 of 20 in control logic with one more proved equivalent. The
draw of ``--seed 2`` is 29 of 30 with one proved equivalent and 20 of 20 with
one set aside. On commit 2e22f99, ``--only
bench,mutants`` again passes every run, and the default draw is again 30 of
30 and 19 of 20 with one proved equivalent. Its survivor is the first one
below.

Three survivors cannot be reached by any input:

- The stall term in the enable of the front end's stage-3 clock gate (stuck
  at 0). While stage 2 is held by a stall, stage 3 is reloaded with the same
  held data at every stalled edge, and it still loads at the first free edge.
  Nothing reads stage 3 in between, because the stages after it are stalled
  too, and the previous point finished with it at least six edges earlier.
- A constant bit of a row of the ``T*T`` product of axis y (seed 2). It adds
  1 to ``T*T``, and ``P2`` keeps only bits 8 and up, which would change only
  if ``T*T`` ended in 255 modulo 256. No square does, since every square is 0
  or 1 modulo 4. The proof in the mutant check ran out of time.
- ``u_weight3d.rst_n_q`` stuck at 1 in the reset of ``valid_b`` (the draw of
  signoff 1.6d, base and ECO revision, run flow-7). Take E as the first edge
  that samples ``rst_n`` low. After a reset of two cycles or more,
  ``valid_b`` loads the cleared ``valid_a`` at E + 2 and leaves one extra
  load of stage c, which ``valid_c``, cleared at the same edge, keeps from
  stage d. After a one-cycle pulse a node cycle that stage a held at E
  survives as a lone token and writes one ``node_weight``, but the only
  readers of ``node_weight`` are the lanes' Booth rows, registered under
  ``valid[3] & ~stall``, whose valid bits, like the read schedule's and the
  crossbar's tags, cleared at E + 1. The first cluster after the reset is
  taken one edge later at the earliest, and each of its nodes writes its own
  weight one edge before the lanes read it, so the lone token's weight is
  never read. ``STATUS.BUSY`` has no term from ``scc_weight3d``. A Verilator
  build of the mutant outside sign-off ran ``core_reset`` once: the lone
  token occurred 44 times, and a per-cycle trace of ``clu_ready``,
  ``pt_valid``, ``pt_data`` and the AXI read and write answers was the same
  as that of the unmutated build. The other runs were not run on the mutant.

Coverage
--------

The coverage check of ``signoff run signoff/scc.toml --only coverage`` builds
the testbench with Verilator's line coverage and runs the nine runs of the
table above in that build. On commit 2e22f99 every run
passed there, and together they reached the figures below. The check is part
of the function step of CI.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Measure
     - Covered
     - Required
     - Points
   * - Lines
     - 100%
     - 90%
     - 804 of 804
   * - Branches
     - 100%
     - 90%
     - 145 of 145

The 17 points in the constant functions of ``scc_addr_weight`` are evaluated
at elaboration and are not counted by the check. No point was left out, so
the sign-off configuration has no ``[[coverage.exclude]]`` entry.

An earlier coverage run failed at the first point of every run, and this was
then put down to the constant functions of ``scc_addr_weight`` being evaluated
differently in the coverage build. That was wrong. The generated code of the
failing coverage build, of a normal bench build and of a passing coverage
build holds the same constants, and they match a separate calculation:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Constant
     - Value in every build
   * - ``WEIGHT0_BASE``
     - ``36'hD_5556_AAAC``
   * - ``WEIGHT1_BASE``
     - ``36'hE_AAA8_0002``
   * - ``WEIGHT2_BASE``
     - ``36'hC_AAA8_0004``
   * - ``NEGATIVE_WEIGHT0``
     - ``128'h007E3CE6_66DADEAA_AAB4B6C8_88408000`` (54 fractions)

The failing run was made while the datapath timing change was half done.
``scc_addr_weight`` already had its new stages, but ``scc_front_end``,
``scc_lane``, ``scc_reduce``, ``scc_weight3d`` and ``scc_rotate`` were still
the older versions. That set of files was rebuilt, with the
``scc_addr_weight`` of commit 36b35ab, in both builds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sources
     - Normal bench
     - Coverage build
   * - Half-done timing change
     - 0 of 9 runs pass
     - 0 of 9 runs pass
   * - Commit 36b35ab
     - 9 of 9
     - 9 of 9
   * - Commit 2e22f99
     - 9 of 9
     - 9 of 9

Both builds of the mixed set fail ``workload`` at the same first point with
the same wrong value (``expected 2bd175de633c001273fbf287 seen
2bd175de6381000f91fbedff``, cluster ``bd175a09569d2b82``), which is the value
of the original failure. The fault was in the mixed sources and not in the
coverage build or in ``scc_addr_weight``, and no RTL was changed for it. The
scratch figures of the earlier note (99.2% of lines, 1139 of 1151 branches)
are withdrawn.

Weaknesses of the figures:

- Line and branch coverage do not show which values the arithmetic saw.
  The datapath is judged by the comparison with the model, and no toggle or
  expression coverage is collected.
- The testbench draws ``$urandom`` from several processes, and their order
  within a time step depends on the build. With the same seed the coverage
  build and the normal build run different random traffic (``backpressure``
  sends 1008 clusters in one and 993 in the other), so the figures hold for
  the coverage build's sequences.
- A few points are reached by one kind of run only. The DECERR answer to a
  write of an unmapped register and the SLVERR answer to a grid read come
  from ``axi`` alone. The collision assertion of ``scc_stall`` is reached
  only by the two ``random`` runs (6 times), and the SLVERR of a grid write
  that meets ``rst_n`` only by ``core_reset`` and ``random``.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the placed database of the CI flow and
the flow's settings to the floorplan and scan targets: utilization at the
floorplan stage, aspect ratio, macro columns and orientations, keep-outs
beside the macros, pin edges by interface, routing and supply layers, scan
flops and the clock of each chain. It was seen to fail once on a bad input:
with a copy of the settings whose ``CORE_AREA`` is square, on the placed
database of the flow at commit bd26ded with the outline fixed, it prints
``FAIL  flow sets a core of 2020.78 x 2020.02 um, height to width 1.000,
target 1.5`` and exits with 1; with the committed settings all 34 lines pass.

Own checks
----------

Four checks of the project's own cover what ``signoff`` does not. Each runs
from ``make`` and prints one ``PASS`` or ``FAIL`` line a check, and exits
with 1 on any failure, a missing input or a tool that does not finish.

``make scan_shift_sim`` (``scripts/scan_shift_sim.py``, ``tb/scan_shift_tb.sv``)
  Reads the final netlist, traces each of the eight chains from
  ``scan_in[k]`` through the scan inputs of its flops, buffers and inverters
  to ``scan_out[k]``, and compares the order with the flow's chain report.
  It then simulates the netlist in Icarus with the kit's cell models in shift
  mode (``scan_en`` high, both clocks at the shift period), shifts a random
  pattern through every chain and checks that each chain returns it after
  exactly its length, and that no SRAM chip select falls while ``scan_en`` is
  high (review finding R10).
  It was seen to fail on two bad inputs, both copies of the final netlist
  of run ``signoff-0``: with the scan inputs of two flops of chains 0 and 4
  swapped, the trace finds chain 0 ending at ``scan_out[4]`` after 555 flops
  and chain 4 at ``scan_out[0]`` after 1,131, and no shift is simulated; with
  ``csb1`` of bank 0 tied low, the chains shift intact but 1,003 SRAM port
  selects in 1,003 shift cycles fail the run. Both exit with 1. On the
  unchanged netlist of that run all 17 checks pass: 6,205 flops in eight
  chains (seven of 843 on ``clk``, one of 304 on ``s_axi_aclk``), each shift
  exact at its length, no SRAM port selected, in about 100 s.
  On the final netlist of run ``signoff-2`` it passes: 6,179 flops in eight
  chains (839 or 840 on ``clk``, 304 on ``s_axi_aclk``), no SRAM port
  selected in 1,000 shift cycles.

``make four_state_sim`` (``scripts/four_state_sim.py``, ``tb/four_state_tb.sv``)
  Simulates the RTL in Icarus, four-state, through both resets, a grid load,
  traffic and AXI reads, and checks after each reset that no control output
  (``clu_ready``, ``pt_valid``, the AXI handshakes and responses) is unknown.
  On commit 3655a22 it passes: 0 unknown values in 1,519 samples, 104
  clusters, 101 points, 33 writes and 6 reads, no RTL assertion failed. It was
  seen to fail once on a bad input: with a copy of ``scc_out_buffer.sv`` in
  which the reset of ``head_valid`` holds its value, it reports 1,329 unknown
  control output values and 126 assertion failures, and exits with 1.

``make targets`` (``scripts/targets.tcl``)
  Measures on the final database and the sign-off report the targets that
  ``signoff`` does not: utilization at the floorplan stage by the
  specification's rule, the core against that rule, the outline kept from
  the floorplan, skew and insertion delay at the port registers of each
  interface at ss_100C_1v60 and ff_n40C_1v95, the monitor bus's register
  stages, and the cycles per point, points per us and latency that the bench
  measured at the chosen ``LANES``. The skew limit at the port registers,
  0.37 ns (the clock uncertainty that the port budgets carry), is the
  project's own choice; the specification gives none.
  On the final database of run ``signoff-2`` the first pass failed on a fault
  of the script itself: antenna diodes on the ``mon_in`` nets counted as
  loads, so no monitor bit showed its two stages. With diodes passed over
  (commit 25c1419) all 27 targets pass (``runs/signoff-2/targets.txt``):
  utilization 46.00% at the floorplan stage, core 1.499:1 and within 1% of
  the rule, port-register skew 0.030 to 0.196 ns, 8 cycles a point, 10.02
  points per us, 24 cycles of latency. It was seen to fail on a bad input:
  with ``SKEW_LIMIT_NS=0.05`` on the same database, the skew and insertion
  delay rows of the interfaces fail and it exits with an error.

``make sram_pin_slew`` (``scripts/sram_pin_slew.tcl``)
  Holds the 176 SRAM address and mask pins (``addr0``, ``addr1`` and
  ``wmask0`` of the eight macros) to 0.045 ns of slew at ss_100C_1v60,
  tt_025C_1v80 and ff_n40C_1v95. It reads the routed database with the
  flow's parasitics of each corner (maximum, nominal and minimum RC, the
  nominal ones from the hand-off views), one session per corner, with the
  cell library of the corner and the kit's SRAM view. The limit is the best
  slew of a clkinv_16 placed at the pin at ss with 2 ps of margin (SDC,
  slew limit). Sign-off's ``electrical`` check holds the same pins to the
  same limit on its own extraction, since it reads a copy of the SRAM view
  with 0.045 ns in place of 0.04 ns (``signoff/scc.toml``, *Macros*); the
  timer takes no pin in ``set_max_transition``, so the SDC cannot carry the
  limit. The check writes every pin's slew to
  ``checks/sram_pin_slew_CORNER.txt`` in the revision's build folder. It
  fails on a pin over the limit, on a pin count other than 176, on a pin
  without a slew and on a missing file. ``make signoff`` runs it on each
  revision once that revision's views are built.
  It failed on two bad inputs, both of run ``signoff-12``. The first base
  database (commit 67bf715, before the timing ECO routed such pins
  straight) reads 0.0393 to 0.0501 ns at ss, with bank 0's ``addr1[1]``
  over the limit after a 55 um detour of its global route, and the check
  exits with 1. With that database's nominal parasitics not yet written, the
  tt session prints ``cannot read`` and fails. On both revisions of run
  ``signoff-12`` (commit 221317b) it passes: 0.0393 to 0.0424 ns at ss,
  0.0260 to 0.0281 ns at tt and 0.0205 to 0.0221 ns at ff. Run
  ``signoff-13`` (commit 8c0acaf) gives the same figures on both
  revisions, and sign-off's ``electrical`` check there reads 0.0424 ns at
  ss, 0.0280 ns at tt and 0.0221 ns at ff at worst against 0.045 ns.

The Makefile's rule for sign-off's copy of the SRAM view stops unless
exactly the three address and mask limits differ from the kit's view. Given
an empty file in place of the view (``SRAM_LIB_KIT=FILE`` on make's
command line), its test fails, make stops with an error and the copy is not
written.

ECO revision
------------

The ECO revision is verified with the base testbench and the patch
``eco/tb.patch``, applied after ``eco/rtl.patch``. The patch adds a cycle
model of the read schedule to ``scc_tb``, changes the ``gridwrite`` and
``edges`` runs and adds the runs ``collision`` and ``load_reset``. The other
seven runs are unchanged. All nine base runs also pass unchanged on the ECO
RTL.

The bench may not reach inside the design, so the stall register and the
SRAM pins are not observed. The model follows the schedule from the ports
instead. It takes the cluster transfers, ``pt_valid`` and ``pt_ready``, and
the AXI edge A0 at which AW and W of a grid write are both taken, so port 0
latches the write at ``w1 = A0 + 4`` (specification, *Throughput during a
grid load*). From these it forms the read that port 1 latches at each edge,
after the replay, and from that the collisions, the output buffer and the
stall register. While the model runs, these checks are made in every cycle:

- ``clu_ready`` equals the model's value while ``CTRL.ENABLE`` is steady.
- ``pt_valid`` is high exactly while the model holds a point at the output.
- Each point reaches ``pt_valid`` at the edge that the model gives.
- Each point equals the reference model computed with the words its reads
  returned.

A collision is counted when the model's read of a bank and the pending write
name the same word, never from the RTL's compare. The model gives each read
the word that the macro holds at the last edge at which port 1 latched it,
the replays included. A write changes its word at ``w1``, and a read of that
word latched at ``w1`` is undefined, so it must be repeated at ``w2``
(specification, *What a point in flight reads*). A write counts as taken
unless a reset is sampled low between A0 - 2 and ``w0``. Otherwise its node
is unknown, kept out of every window and probed later, as in the base runs.

With ``clu_valid`` held high, clusters are taken ``N`` unstalled edges
apart. The stalled edges between the first and the last transfer of a window
are therefore the span minus ``N`` for every interval, and the bench
requires this number to equal the collisions in the window.

In the directed cases of ``collision`` and ``load_reset`` the bench also
states the outcome of each write on its own: whether it meets a read, how many
edges it stalls, and whether the point that reads the node holds the old or
the new word (specification, *What a point in flight reads*). The point is
compared with that word directly, besides the model's check.

The edge at which ``CTRL.LOAD`` reaches the core cannot be seen at the ports,
so the model stops while ``LOAD`` is set. When it stops with points in flight,
each point keeps the words that its reads latched, except the reads that the
pins repeat, and takes every other word from the grid as it stands after the
writes made during ``LOAD``.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Contents
   * - ``gridwrite`` (changed)
     - As in the base, with the model running except during ``CTRL.LOAD``.
       The stall sweep writes the word that one bank reads when port 0
       takes the write (or, when no bank reads then, a node that no point
       uses), so a write stall falls at every read cycle of a point in turn,
       and each node cycle must see one. Then, with
       ``CTRL.LOAD`` clear and ``clu_valid`` always high, 800 cycles of
       traffic without writes, 480 writes to random nodes of the whole grid,
       and 240 writes that each meet a read. Prints the figures below.
   * - ``edges`` (changed)
     - As in the base, except that every other random scale set moves the z
       offset by 2^17, so that bit 17 of the offset meets the
       carry-save rows of the drift-time product in the front end.
   * - ``collision``
     - Directed cases, each on an idle pipeline unless stated:

       - A lone point, with a write at each node cycle to the word read then
         (one stall, latency 25), to that word in a bank that reads another
         (bank only) and to the word that the same bank reads in another
         cycle (address only), both with latency 24.
       - A lone point, with ``w1`` one edge before the read of each node
         cycle (new word) and one edge after it (old word), neither with a
         stall.
       - Two clusters back to back. A write hits node cycle 7 of the first
         point or node cycle 0 of the second (one stall, new word), or goes
         to the node of cycle 0 one edge early (new word) or to the node of
         cycle 7 one edge late (old word), without a stall.
       - Two points with one window taken 12 cycles apart, and two writes to
         one of their nodes taken back to back, each meeting the read of one
         point. The points hold the first and the second word.
       - Clusters back to back and 32 writes, each with its own window of
         transfers. A write that meets the read of its bank at ``w1`` stalls
         one edge, and a write to that bank's word of the edge before or
         after ``w1`` stalls none.
       - A full output buffer holding the pipeline, a write to a read that
         the pins repeat, and the first point taken from ``w1 - 3`` to
         ``w1 + 4``. Taken before ``w1``, the read is not repeated at ``w1``,
         so there is no collision and the point holds the old word. Taken at
         ``w1`` or later, the write stalls one edge and the point holds the
         new word.
       - The same write with ``CTRL.LOAD`` set first. The held point must
         leave with the new word once ``LOAD`` clears, and no more than the
         two buffered points may leave while it is set.
   * - ``load_reset``
     - Aimed writes in steady traffic with ``rst_n`` alone first sampled low
       at each edge from A0 to A0 + 8, one and three cycles long. At
       A0 + 4 the collision falls in the first cycle of the reset and must
       not stall. The first cluster after the reset is taken at the edge
       after ``clu_ready`` rises. Then writes that must each meet a read,
       with ``rst_n`` first sampled low at ``w1`` for one, two and six cycles
       (a collision in a cycle with ``rst_n`` low, no stall) and at ``w2``
       for the same lengths (a collision that stalls). ``s_axi_aresetn``
       alone at four phases of a write, followed by a grid write and a read
       of ``CTRL`` at the first allowed edge, the write aimed at a point
       still in flight. Both resets of one and two ``s_axi_aclk`` cycles.

Figures
~~~~~~~

From the ``gridwrite`` run of the sign-off below:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase
     - Cycles per point
     - Stalled edges
     - Collisions
   * - Traffic without writes
     - 8.000
     - 0
     - 0
   * - 480 writes over the whole grid
     - 8.001
     - 1
     - 1
   * - 240 writes, each meeting a read
     - 8.726
     - 239
     - 239

Both loads take 12.000 ``clk`` cycles per write. With one stalled edge per
write the specification's bound is 96/11 = 8.727 cycles per point. The last
write of the colliding load stalls after the last transfer of its window,
which is why 239 of its 240 collisions are counted. Over the whole grid the
count depends on the random order, which differs between builds. Two
earlier builds of the same phases met 4 and 0 reads in 480 writes, against
the estimate of one in 512.

Results
~~~~~~~

``signoff run`` ran with ``--only design,bench,coverage,mutants`` on a copy
of commit ba2bcc4 patched with both patches (run ``build/signoff/h_eco_tb2``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - design
     - pass, 11 runs
   * - bench
     - 11 of 11 runs pass, 4.23 ms of simulated time against 4.18 ms for the
       previous version of the patch on the same sources (run
       ``build/signoff/h_eco_tb2_start``). ``collision`` grows from 113 to
       140 us and ``load_reset`` from 113 to 119 us.
   * - coverage
     - 100% of lines (838 of 838) and of branches (146 of 146)
   * - mutants
     - 30 of 30, and 19 of 20 in control logic with two set aside
   * - mutants, ``--seed 2``
     - 30 of 30 with one set aside, and 20 of 20 in control logic with one
       set aside (run ``build/signoff/h_eco_tb2_seed2``)

The ``--seed 2`` draw ran on the same sources. Before the change to
``edges`` it left one survivor, bit 17 of ``offset & pair[1]`` stuck at 0 in
the z grid coordinate of the front end, because the random scale sets kept
every z offset inside the clamp range.

The ECO revision's compare is now made on the registers in front of the
replay multiplexers and selected by the stall register (specification, *ECO
revision*; run flow-7). signoff 1.6d's draw on that RTL, with ``collision``
on the small grid from node 0 as above, left one survivor in the new logic:
bit 2 of bank 1's replay address stuck at 0 in the x field's select. On that
grid every window stays within nodes 0 to 7, so the top bit of each field of
a bank's word is always 0 in the reads that the writes meet. ``collision``
now runs on the small grid from node 4 to 11 on each axis (``box_first`` in
``scc_tb``; 0, and the same random draws as before, in every other run), and
on the same RTL the survivor was killed. The bad-input builds below were not
built again for the register compare. Run eco-5 signed the ECO revision off
with this bench (bench 15 of 15, coverage 100% of lines and branches,
mutants 100% and 100% of control); on the patch that keeps the fields by
masks, the function checks ran again and passed, and the four-state
simulation, which had failed to compile on the part selects, passes.

The survivor of the earlier default draw leaves the replay read bit of bank 2
without its reset (``rst_n_q`` stuck at 1). The stale bit outlives the reset
only after a one-cycle pulse with ``CTRL.LOAD`` holding the stall, and then
it changes only the idle port-1 pins, a read data capture that no tag takes,
and the collision term while the stall is already set, so no run can see it.

Bad inputs
~~~~~~~~~~

Each directed case was seen to fail on bad inputs. The final bench was built
with Verilator outside sign-off for each of these sources, and each phase
of ``collision`` and ``load_reset`` ran alone with no limit on reported errors:

- Base: the base RTL, which stalls two edges at every write. The per-write
  check counted two stalled edges at each of its 32 writes.
- No term: the ECO RTL without the collision term.
- Before mux: the compare made with the schedule's address and read bit,
  before the replay multiplexer.
- Late: the compare made with the pin address and read bit registered, one
  edge late.
- No replay: the pins follow the schedule during a stall. This is a fault of
  the base design. It is used for the ``CTRL.LOAD`` case, which no fault of
  the compare can reach, because ``LOAD`` stalls every edge anyway.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case (run)
     - Fails on
   * - Write at each node cycle of a lone point (``collision``)
     - base, no term, late, no replay
   * - ``w1`` one edge before and after the read (``collision``)
     - base, late
   * - Node cycle 7 and the next point's node cycle 0 (``collision``)
     - base, no term, late, no replay
   * - Two writes to one word (``collision``)
     - base, no term, late, no replay
   * - Stalled edges per grid write (``collision``)
     - base, no term, late, no replay
   * - Full output buffer, release from ``w1 - 3`` to ``w1 + 4``
       (``collision``)
     - base, no term, before mux, late, no replay
   * - Full output buffer with ``CTRL.LOAD`` set (``collision``)
     - no replay
   * - ``rst_n`` first sampled low at ``w1`` or ``w2`` (``load_reset``)
     - base, no term, late, no replay
   * - Whole run (``gridwrite``)
     - base, no term, late, no replay

With the kit's SRAM model, a read latched at the edge that latches a write of
its word returned the old word in these builds. Without the collision term the
points therefore also held the old word where the new one is required.

The collision term placed outside the ``rst_n`` gate (``stall_next = rst_n &
(load_q | out_full_next) | collision``) passes every run. Its extra stall
falls on a pipeline that the reset has emptied and shows at no port, which is
why E6 of the design review needs no stall rather than the absence of one.

Not covered:

- ``LANES = 4`` was not simulated, although the model handles it.
- The review's macro model, which returns X for a port-1 read latched at the
  edge that latches a port-0 write of the same word, is not used. The
  sign-off bench compiles the kit's SRAM model ahead of the bench files and
  Verilator keeps the first of two modules with one name, so a model in the
  patch would never run. ``tb/sram_stub.sv`` serves the four-state and scan
  simulations, which read it from the repository and not from the patched
  copy.
- The model is stopped while ``CTRL.LOAD`` is set. The ``CTRL.LOAD`` case of
  ``collision`` is checked at the point and by the count of points that
  leave, and the ``CTRL.LOAD`` rounds of ``gridwrite`` as in the base.
- No run counts stalled edges per write on the base revision.
- Gate-level simulation of the patched bench ran only as sign-off's
  ``gatesim`` check on the ECO netlist (run eco-3, 22 of 22 items).

On the ECO database of run eco-3 the own checks ran as ``make eco_signoff``
runs them. The scan shift simulation traced and shifted 6,207 flops in eight
chains, which is the base's 6,204 plus the three ``write_bank`` registers
stitched by the ECO script. The four-state simulation of the patched RTL
found every control output known at all 1,519 samples. The target script
missed the same three clock tree targets as the base, and it found the
macros and the met1 and met4 power grid unchanged against the base
database.
