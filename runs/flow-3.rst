Flow run flow-3
===============

Run ``flow-3`` is a set of trials on the build of run ``signoff-7`` (commit
737d644, the same databases as ``signoff-6``), made to cut the number of
detailed routes of the base and of the ECO. Each trial ran in a scratch
folder beside other runs, so its times are only a guide. Nothing of it was
signed off. The flow change that it led to is commit a81d3c8, with bc4ceda
for the ECO and e6d3f1a for the repair after the diodes (run ``signoff-8``).
Trial D, the last, ran commit e6d3f1a from ``signoff-8``'s clock tree
database.

Why so many nets break the antenna rule
---------------------------------------

After the first detailed route of ``signoff-7``, 868 nets broke the rule
(``route_detail_antennas.rpt``). The rule on sky130 is a ratio of side area
per layer, 400 where the piece of wire that reaches the gate is not yet
joined to a driver's diffusion, and about 2,600 to 3,700 where it is. By
layer and kind the 1,014 failing pins were:

.. list-table::
   :header-rows: 1

   * - Layer
     - Piece at the gate not joined to the driver on that layer
     - Joined to the driver, wire too long
   * - met1
     - 212
     - 0
   * - met2
     - 142
     - 0
   * - met3
     - 349
     - 101
   * - met4
     - 2
     - 208

We read the wires of 724 of these nets in the routed database (the other
144 names did not match):

- 95% are driven by a buffer (buf_2 249, buf_4 209, buf_16 87, buf_12 76),
  and 78% have a single load, mostly a flop's D or scan input or another
  buffer. These are the nets of the 800 um wire limit of repair: a chain of
  buffers, each driving one long wire.
- Their routed length is 464 um at the median (287 um at p10, 769 um at
  p90), 67% of it on met3 and met4 and 33% on met1 and met2. 121 nets have
  a straight met1 run over 100 um and 79 a met2 run.

So most failures come from layer assignment: a long met3 or met2 piece ends
at the gate while the driver joins it only through the layer above. Such a
piece can be moved to the upper layer near the gate (a jumper), which the
global router's antenna repair does before it places diodes. The met4 cases
are wires too long for their single small gate, and take diodes. A shorter
wire limit than 800 um would cut both kinds, at the cost of buffers, and was
not tried.

Antennas on the global routes
-----------------------------

Both trials ran ``flow/route_global.tcl`` on the clock tree database with
the slew and capacitance margin raised from 20% to 30% and
``repair_antennas -iterations 3 -ratio_margin 20``, then a last setup
repair. Trial A let repair use jumpers, trial B took diodes only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-7``
     - Trial A (jumpers and diodes)
     - Trial B (diodes only)
   * - Antenna violations at the first check (20% margin)
     - 
     - 1,311
     - 1,311
   * - Left after the jumpers of the first iteration
     - 
     - 824
     - 
   * - Diodes after three iterations
     - 
     - 5,627
     - 6,057
   * - Setup WNS at ss (global route, ns)
     - +0.026
     - +0.063
     - +0.070
   * - Hold WNS at ff (global route, ns)
     - -0.049
     - +0.058
     - -0.098
   * - Cells with diodes, cell area (um2)
     - 80,311, 736,102
     - 85,993, 754,575
     - 86,415, 755,558
   * - Nets over the rule after the first detailed route
     - 868
     - 128
     - not routed

The first global route in ``route-0`` put 14,444 diodes into the block at a
margin of 30%, with a setup loss of 0.37 ns. Here the last setup repair
after the diodes leaves setup better than in ``signoff-7``, and the jumpers
save 430 diodes and keep hold at ff met, so trial A's form went into the
flow. The final database of ``signoff-7`` holds 7,915 diodes.

The 128 nets that trial A's detailed route left break the rule mostly on
met1 (73 pins) and met2 (22), with pieces at the gate that the detailed
router made longer than the global route planned. They are 1.34 times over
the rule at the median and 5.63 at worst. The antenna stage now puts diodes
on them without routing, and the timing ECO's route joins them.

The timing ECO's changes
------------------------

In ``signoff-7`` the timing ECO changed 307 cells. Its log shows where they
came from: the slew repair on placement estimates with a margin of 30%
resized 237 cells and added 60 buffers, the repair on extracted parasitics
resized 5, and hold added 3. The placement estimate weighs every layer
alike, so it reads the long met3 and met4 nets of the repair chains as
slower than they are.

On the same routed database (``5_3_antennas.odb`` with its extracted
parasitics), the repair on extracted parasitics alone, with a margin of 10%
and without the two smallest buffers, found 25 slew, 1 capacitance and 2
fanout violations. It resized 22 cells and added 7 buffers in 10 nets. Setup
needed nothing and hold 2 buffers, about 31 changes against 307. Slew and
capacitance now get the margin of 30% at global route, on the fitted layer
figures that every net has there (trial A: 1,396 violations at 30% against
411 at 20%, 1,266 cells resized and 413 buffers against 353 and 338), and
the timing ECO repairs on the extracted parasitics only.

Diodes of the ECO revision
--------------------------

Each antenna round after routing calls ``repair_antennas`` on the whole
block, and the margin makes it take nets that pass the rule. On the routed
base of ``signoff-7`` (0 nets over the rule), one round found:

.. list-table::
   :header-rows: 1

   * - Margin
     - Violations found
     - Diodes put in
   * - 30%
     - 89
     - 4,515
   * - 20%
     - 1
     - 4
   * - 10%
     - 0
     - 0
   * - 5%
     - 0
     - 0

The ECO's rounds used 30%, so that once its own nets broke the rule, the
first round also put diodes on base nets between 70% and 80% of the rule,
and the routes that joined them disturbed their neighbours: 735 diodes and
1,469 nets routed again in run ``eco-3``. Rounds on routed wires now use
10%. On the routed base of run ``signoff-8`` the same count gave 0 nets at
10%, 60 nets (78 diodes) at 20% and 593 nets (1,378 diodes) at 30%, so 10%
is the only one of these margins that leaves that base alone.

Two ways to keep a margin for the ECO's own nets were tried and dropped.
Holding every other net with ``dont_touch`` stops ``repair_antennas`` with
ODB-0373 as soon as it tries to join a diode to a held net. The margin
itself cannot be given per net.

ECO trial
---------

The ECO of commit bc4ceda ran on ``signoff-7``'s final database on 3
threads, beside run ``signoff-8``, and was stopped by hand in its first
stage, in the fourth detailed route. After the ECO's own route 65 nets broke
the antenna rule, and the rounds at 10% went on slowly::

    eco: antenna round 1, 65 nets over the antenna ratio   (322 diodes)
    eco: antenna round 2, 18 nets over the antenna ratio   (134 diodes)
    eco: antenna round 3, 9 nets over the antenna ratio    (59 diodes)

Each of these routes runs pin access over the whole block (13 min 40 s on
3 threads). The 65 nets are the ECO's own and those that its route changed,
since no base net lies within 10% of the rule. The ECO's antenna rounds are
therefore still its largest cost, and they stay open.

Not run
-------

Trial B was not routed in detail. The antenna stage and the timing ECO of
the new form were not tried on trial A's routed database, since run
``signoff-8`` ran them on the committed flow. The ECO trial gave no
database, no timing and no sign-off.
