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

We ran ``signoff run`` with ``--only design,bench,coverage,mutants`` on a copy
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

The survivor of the default draw leaves the replay read bit of bank 2
without its reset (``rst_n_q`` stuck at 1). The stale bit outlives the reset
only after a one-cycle pulse with ``CTRL.LOAD`` holding the stall, and then
it changes only the idle port-1 pins, a read data capture that no tag takes,
and the collision term while the stall is already set, so no run can see it.

Bad inputs
~~~~~~~~~~

Each directed case was seen to fail on bad inputs. We built the final bench
with Verilator outside sign-off for each of these sources, and ran each phase
of ``collision`` and ``load_reset`` alone with no limit on reported errors:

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
- Gate-level simulation was not run with the patched bench.
