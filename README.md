# scc: space-charge distortion corrector

`scc` is the space-charge distortion corrector of a TPC sector chip. It takes
clusters in sector-local pad row, pad and time, interpolates the distortion
vector from a 16x16x16 cubic spline grid held in eight SRAMs, adds it, rotates
the result by the sector angle and sends global points to the track seeder, one
point every 8 cycles at 80.16 MHz. It is built in sky130 with the
sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. The
documents are in `doc/`: *Space-charge corrector specification*, *Interface
of the space-charge corrector*, *Integration of the space-charge corrector*,
*Verification* and *Design review*.

![routed block](runs/signoff-9/layout.png)

The picture is the routed base revision of run `signoff-9`. The macros sit in
the north, with their read edges in red and the pin cells in yellow. The logic
band fills the south and the central channel between the macro columns, with
cells in blue and registers in orange. The signal routing is drawn faintly.
Fill, taps and the power straps are left out.

## Status

**No release has been made.** Both revisions are signed off, but not yet
by one `make signoff`: the base from a clean checkout of commit 7cacbc7, with
its release bars (run `signoff-9`), and the ECO revision on that base with
the flow and patch of commit 6c8491c (run `eco-5`). The ECO's patch was
rewritten after that run in a form that synthesises to the same netlist
(below). Both revisions miss the own clock tree targets (below).

- Base revision `scc`: run `signoff-9` (record `runs/signoff-9.rst`) is
  `make signoff` in a clean clone of commit 7cacbc7 beside the locked
  limits, with an empty `build/`. It built the base from synthesis to GDS in
  2 h 17 min with four detailed routes, and signed it off: SIGNOFF PASS
  with 29 checks in the recorded run (`lock` among them) and SIGNOFF PASS
  with 30 checks in `signoff run --release`, which applies the release bars
  and compares its figures with `runs/signoff.csv`. The scan shift and
  four-state simulations pass, and its hand-off views were built. Run
  `signoff-10` rebuilt the base of the present flow bit for bit (the same
  MD5 sums up to `5_3_antennas.odb`) before it was stopped.
- ECO revision `scc_eco`: run `eco-5` (record `runs/eco-5.rst`) is `make
  eco_signoff` on a copy of `signoff-9`'s base build, in a clone of commit
  6c8491c beside the locked limits: **SIGNOFF PASS, 30 checks** (`lock`
  among them). Setup +0.448 / +2.741 / +3.656 ns and hold +0.341 / +0.089 /
  +0.040 ns at ss / tt / ff; 100 cells added, 3 moved, 6 removed, 584 nets
  routed again by sign-off's count. The worst path at ss is now the base's.
  It is not a release run: the base stages came from another run.
- What closed the ECO's setup (*Design review*, F4; run `flow-7`, record
  `runs/flow-7.rst`): its compare is made on the registers in front of the
  replay multiplexers, and the stall register selects the result, the same
  function without the stall fan-out and the pins' detours in the loop
  (run `eco-4` had -0.907 ns there); each field of the selected bank's
  word is read from one of two banks (*Space-charge corrector
  specification*, *ECO revision*); and a new load far from a base register
  has a tap buffer beside it, since a resized replay register moved among
  the macro field's pin cells and stopped the ECO's route with DRT-1231.
- The four-state simulation of `eco-5` failed to compile: Icarus Verilog
  refuses the patch's part select behind a variable index. The patch now
  keeps the fields by masks; it synthesises to an ECO netlist byte for byte
  equal to the signed-off one, and on it the four-state simulation passes
  and the function checks of sign-off ran again (`runs/eco-5.rst`).
- Release 1.0 and the `v1.0` tag wait for one `make signoff` that signs off
  both revisions with their release bars; it is to start in the first
  minutes of a working period. With the measured stages (`signoff-9`,
  `signoff-10`, `eco-5`) it is estimated at about 4 h 30 min to 4 h 45 min
  against a budget of 4 h 30 min. The item stands in `signoff/pending` as
  `release-1.0`.

**Not met:** both revisions miss the own clock tree targets at ss (the
base also at ff), and `make
targets` fails on them (4 of 35 targets for the base in `signoff-9`, 4 of 37
for the ECO revision in `eco-5`). Three attempts have missed them. They
stand in `signoff/pending` and under *Closed and open*. They are the
project's own targets, derived in the specification (*Clock trees*). No
sign-off check fails on them, and setup and hold pass at every corner with
these trees.

The RTL was frozen at commit 3655a22 with the outline (die 2041.155 um by
3051.730 um, 6.229 mm2, core 2020.78 um by 3030.08 um). It has changed once
since then, for a register stage behind `rst_n` (commit 37939a3; the reason is
in the specification, *Reset distribution*). The outline did not
change. The ECO revision is a patch of that RTL (below).

### Targets against measured results

The base figures come from run `signoff-9`, one `make signoff` from an
empty `build/` in a clean clone of commit 7cacbc7 (record
`runs/signoff-9.rst`). The ECO figures come from run `eco-5`, commit
6c8491c on `signoff-9`'s base (record `runs/eco-5.rst`, sign-off's
`report.json`). `runs/signoff.csv` holds the base's rows from `signoff-9`
and the ECO's from `eco-3`, the last recorded run in that file, since
`eco-5`'s record was written in the clone where it ran.

| Target | Specification | Base, `signoff-9` | ECO, `eco-5` |
|---|---|---|---|
| Throughput | 8 cycles a point, 10.02 M points/s | 8 cycles, 10.02 M points/s | 8 cycles without grid writes; 8.726 in a load whose every write meets a read |
| Latency | at most 24 cycles | 24 cycles | 24 cycles |
| Setup, func | 12.475 ns at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +0.415 / +2.742 / +3.656 ns at ss / tt / ff | +0.448 / +2.741 / +3.656 ns |
| Setup, shift | 50 ns | +19.221 ns at ss | +15.184 ns at ss |
| Hold, both modes | met at ss, tt and ff | +0.342 / +0.100 / +0.046 ns | +0.341 / +0.089 / +0.040 ns |
| Slew, capacitance, fanout | 1 ns; Liberty's limits | met (19 of 19 items) | met (19 of 19 items) |
| Clock slew | 150 ps at tt | 121.58 ps, none over | 121.60 ps, none over |
| Antennas | none | none | none |
| Clock tree (own target) | insertion 5.5 / 2.2 ns, spread 0.7 / 0.3 ns at ss / ff | 4.617 to 5.569 ns, 0.951 ns at ss (**missed**); 0.338 ns at ff (**missed**) | 4.618 to 5.569 ns, 0.951 ns at ss (**missed**); 0.339 ns at ff (**missed**) |
| Port-register skew (own target) | 0.37 ns | `pt_*` 0.435 ns at ss (**missed**) | `pt_*` 0.432 ns at ss (**missed**) |
| ECO disturbance | at most 150 cells added, 300 moved | | 100 added, 3 moved, 6 removed, 5 resized (goals met) |
| Size | about 38,000 cells (estimate; locked 76,000) | 67,413 cells at synthesis, 86,477 in the final database | 67,461 cells at synthesis, 86,609 placed |
| Floorplan | 46%, 1.5:1, taller than wide | 46.0% at the floorplan, core 2020.78 x 3030.08 um, die 6.229 mm2 | same outline (frozen) |
| IR drop | 3% per rail | 0.062% (1.11 mV) | 0.062% (1.11 mV) |
| Power | no limit | 204.9 mW on the workload, 99.7 mW of it SRAMs | 205.1 mW |
| DRC, LVS | clean | 0, clean | 0, clean |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 100% and 100% | 100%, 100%; 100% and 100% |
| Own checks | scan shift, four-state, targets | pass (6,204 flops), pass, 4 of 35 targets missed | pass (6,207 flops); failed to compile, pass on the rewritten patch; 4 of 37 targets missed |

## Closed and open

Closed:

- Specification, interface, fixed-point formats and the review table
  (*Design review*). The table holds the reviews of the routed block (C1 to
  C7), of the reset register stage (T1 to T7) and of the ECO revision (E1 to
  E6).
- Bit-exact reference model and a self-checking testbench of nine runs.
  Coverage is 100% of lines and branches, and mutants run in CI.
- Flow from synthesis to GDS in `make`: scan chains stitched by placement;
  clock gates copied to their registers; clock nets on met3 and met4, split
  by estimated slew after the tree; per-corner parasitics fitted to the
  block's own extraction (`scripts/rc_fit.py`); antenna repair on the
  global routes (jumpers, then diodes), with a LEF copy of the SRAM that
  carries antenna figures, diodes for what detailed routing leaves, a
  buffer fallback and diodes under long wires; a timing ECO on the routed
  block that repairs on the extracted parasitics and routes once; fill and
  GDS.
- Base revision: SIGNOFF PASS in run `signoff-9`, 29 checks with `lock`, and
  SIGNOFF PASS with the release bars, 30 checks. Setup and hold pass in
  both modes at every corner. Slew, capacitance and fanout pass, and so do
  clock slew, antennas, DRC, LVS, IR drop and power.
- ECO revision: SIGNOFF PASS in run `eco-5`, 30 checks, on `signoff-9`'s
  base, with 100 cells added and 3 moved (its last release run is that of
  `eco-3`, 31 checks, on an older base and patch).
- Hand-off views of both revisions, built by `make views` and `make
  eco_views` in the build of runs `signoff-5` and `eco-3`. Runs `signoff-6`
  and `signoff-9` built the base revision's views again (GDS, LEF, Liberty at three corners,
  netlists, SPEF at three corners, SDC of both modes).
- The own checks: scan shift simulation through every chain and the
  four-state reset simulation pass on both revisions (*Verification*, *Own
  checks*).
- CI places without the timing-driven passes of global placement. It ran in
  11 min 2 s on a clean clone of commit 3e1940a, 9 min 14 s on commit
  9933248 and 10 min 34 s on commit 2b2240c, each beside a run of the flow
  (4 passed, 0 failed; on 3e1940a `lock` did not apply, since that clone
  did not lie beside the locked limits), and in 5 min 49 s on commit
  f2f41e3 alone on the earlier machine. On commit c09fcc1 it ran in 12 min
  48 s (4 passed, 0 failed, 8 threads, beside the ECO's function checks).

Open:

- The `clk` tree misses the specification's targets (*Clock trees*).
  Insertion at ss runs from 4.617 to 5.569 ns against at most 5.5 ns, the
  spread is 0.951 ns at ss against 0.7 ns and 0.338 ns at ff against 0.3
  ns, and the `pt_*` port registers are 0.435 ns apart against the
  project's 0.37 ns (run `signoff-9`, `make targets`, 4 of 35 targets
  missed; the ECO revision of run `eco-5` reads 4.618 to 5.569 ns, 0.951 ns,
  0.339 ns and 0.432 ns). Three attempts have missed these targets: the stock
  balance (`signoff-2`); gate copies per tile, clock nets on met3 and met4
  and a lower balance target (`signoff-3`); and clock nets split by
  estimated slew (`signoff-4` to `signoff-6`). The balance acts on
  placement estimates, and the spread grows after routing. No stage
  balances the routed tree. Both rows stand in `signoff/pending`. Setup and
  hold pass at every corner with these trees.
- Release 1.0: no `make signoff` from an empty `build/` has signed off both
  revisions in one run. Run `signoff-9` signed off the base and was stopped
  in the ECO's repair stage; run `signoff-10` was started twice, late in a
  working period, and stopped both times (`runs/signoff-10.rst`). The whole
  run is estimated at about 4 h 30 min to 4 h 45 min against a budget of 4 h
  30 min, the ECO's two antenna rounds and its sign-off's DRC being the
  largest parts after the base (`signoff/pending`, `release-1.0`; *Design
  review*, F3).
- The ECO revision's four-state simulation passes only on the rewritten
  patch, which has not had a whole sign-off of its own; its netlist is
  byte for byte the one that `eco-5` signed off.
- The global router's detours round the SRAMs are repaired by buffers, not
  removed (*Design review*, F7, run `flow-5`). At tt and ff the base's worst
  setup path is bank 0's read into `read_data[14]` through twelve wire
  buffers (+2.742 ns at tt, run `signoff-9`).

## ECO revision

The ECO revision stalls the corrector only in the cycle in which a grid write
hits the bank and address of a read in flight (specification, *ECO
revision*). It consists of three parts: the patch `eco/rtl.patch`, its
testbench patch `eco/tb.patch`, which make applies to a copy under
`build/scc_eco/src`, and the scripts `flow/eco.tcl` and `flow/eco_repair.tcl`,
which change the routed base database. The frozen design's RTL, testbench and
scripts are unchanged, so `make` still builds the base revision.

Run `eco-5` (record `runs/eco-5.rst`) signs off the ECO revision on the base
database of `signoff-9`. The script `flow/eco.tcl` copies the 52 changed
gates and the three `write_bank` registers. The registers are made as scan
twins and stitched into existing chains, so the chains hold 6,207 flops. A
new load more than 100 um from a base register gets a tap buffer beside it
(35), repair works on the new nets on estimated parasitics, and only the
touched nets are routed again. `flow/eco_repair.tcl` then resizes drivers
on the extracted routing. Sign-off proves the ECO netlist equivalent to the
patched RTL. It finds ports, pins, outline, the clock tree and met5 as the
base built them, and it counts 100 cells added and 3 moved, against limits
of 150 and 300. The target script compares the macros and the met1 and met4
grid with the base and finds them unchanged. The ECO bench passes 15 of 15
runs, with 100% coverage. The earlier ECO runs are `eco-0` to `eco-4`.

## Tools

The project needs the machine's EDA tools on the PATH: `signoff` (the
sign-off command, which judges the block), Yosys with read_slang, OpenROAD
with its Python, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 and GNU make. It also needs the sky130A PDK in
`$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). Nothing of the PDK is
copied into the repository.

## Use

The test command is `make ci`. It runs `signoff run signoff/scc.toml --only
lock,design,bench,coverage,mutants` and the flow through the placement check
(without the timing-driven passes of global placement). Then it runs `signoff
run --early` on the placed database and `scripts/check_floorplan.tcl`, and it
ends with a line `ci: N passed, N failed`.

| Command | Result |
|---|---|
| `make synth` | netlist `build/scc/1_synth.v` and counts by unit |
| `make place` | floorplan, placement, scan chains and repair, `build/scc/3_place.odb` |
| `make cts`, `make route_global`, `make route_detail` | clock trees, global and detailed routing |
| `make antennas`, `make eco_timing` | diodes on the nets that detailed routing left over the antenna rule; timing ECO on the routed block, whose one route joins them |
| `make final`, `make gds` | antenna check with diodes under long wires, fill, final database, DEF, netlists, timing reports; GDS |
| `make views` | hand-off views of the base revision in `build/scc/handoff` |
| `make eco`, `make eco_signoff`, `make eco_views` | the ECO revision on the routed base database (`build/scc_eco`), its sign-off and own checks, its hand-off views in `build/scc_eco/handoff` |
| `make signoff` | both revisions from a clean checkout: the base to GDS, then for each revision `signoff run --record` with the own checks and `signoff run --release`, side by side, and its hand-off views; the ECO revision is built on the base database meanwhile. Logs in `build/scc/logs/{signoff,release}_{scc,scc_eco}.log`, verdicts printed at the end |
| `make release` | the two release runs alone, on what is built, in `build/signoff/scc_release` and `build/signoff/scc_eco_release` |
| `make scan_shift_sim`, `make four_state_sim`, `make targets` | the own checks alone |
| `make eco_room` | setup slack at ss on the inputs of the ECO's compare, on the final base database |
| `make check_floorplan` | the floorplan and scan targets against the placed database |
| `make layout_png`, `make final_png` | pictures of the placed and of the routed block |
| `make ci` | the integration checks above |

### Hand-off views

`make views` and `make eco_views` write each revision's views into
`build/scc/handoff` and `build/scc_eco/handoff` (nothing of them is
committed):

- GDS (`6_final.gds`, `7_eco.gds` beside the databases) and the LEF abstract
  `scc.lef`;
- Liberty timing models `scc_ss_100C_1v60.lib`, `scc_tt_025C_1v80.lib` and
  `scc_ff_n40C_1v95.lib`, each written in a session of its own with one
  corner loaded, from the functional SDC without `set_driving_cell`;
- Verilog netlists with and without supply pins;
- SPEF of each corner (maximum, nominal and minimum RC);
- the SDC of both modes, `scc_func.sdc` and `scc_shift.sdc`.

*Integration of the space-charge corrector* gives chip integration the pins,
budgets, clocks, resets, scan, supplies, keep-outs and what differs between
the revisions.

`build/` is where every result goes. A stage is redone when the content of
its inputs changes. `THREADS` (default 12) sets the thread count of OpenROAD
for the base build, and `ECO_THREADS` (default 6) that of the ECO stages,
which run beside the base's sign-off. Runs repeat exactly at a fixed count.
Stages record it, so use one count throughout. The sign-off runs take `-j
SIGNOFF_JOBS` (5) for the recorded runs and `-j RELEASE_JOBS` (4) for the
release runs, so that the two runs of the base and the ECO's sessions fill
the 15 cores. On the machine of runs `signoff-6` to `signoff-9`, the base
took 2 h 17 min from synthesis to GDS in run `signoff-9`
(`runs/signoff-9/stages.txt`), against 5 h 06 min with the flow of
`signoff-7`. The base's two sign-off runs then took 70 and 79 minutes,
most of it DRC. The ECO's first stage ran for 2 h 28 min in `signoff-9`,
beside them, most of it in five detailed routes for its antenna rounds. With
its diodes on the global routes it took 55.1 min on 8 threads in run
`flow-6` (trial 22), with four, and with the register compare and tap
buffers 58.9 min on 4 threads with three, plus 22.5 min for the repair
stage and 51 min for its sign-off (run `eco-5`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `scc` |
| `tb/` | reference model (`scc_model_pkg.sv`), testbench (`scc_tb.sv`), benches of the own checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO scripts and the settings |
| `eco/` | the ECO revision's RTL and testbench patches and its make rules |
| `scripts/` | floorplan check, own checks, RC fit, slew table, ECO room, layout picture, CI driver |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the open items |
| `doc/` | specification, interface, integration, design review, verification |
| `runs/` | run table, records and `signoff.csv` |
