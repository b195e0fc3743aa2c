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

![routed block](runs/signoff-12/layout.png)

The picture is the routed base revision of run `signoff-12` (`make
final_png`); run `signoff-13` built the same database and the same picture.
The macros sit in
the north, with their read edges in red and the pin cells in yellow. The logic
band fills the south and the central channel between the macro columns, with
cells in blue and registers in orange. The signal routing is drawn faintly.
Fill, taps and the power straps are left out.

## Status

**Both revisions pass sign-off, with the SRAM address and mask pins held to
0.045 ns by sign-off itself, and `make signoff` meets its run-time budget.**
Run `signoff-13` (record `runs/signoff-13.rst`) is one `make signoff` of
commit 8c0acaf in a clean clone beside the locked limits, with `build/` a
link to an empty folder. It built the base from synthesis to GDS, built
the ECO revision on it and signed off both in **3 h 12 min 15 s** against
4 h 30 min:

- Base revision `scc`: **SIGNOFF PASS** in the recorded run (29 checks)
  and with the release bars (30 checks).
- ECO revision `scc_eco`: **SIGNOFF PASS** in the recorded run (30 checks)
  and with the release bars (31 checks); 100 cells added, 3 moved, 6
  removed, 5 resized and 568 nets routed again against the base.
- Sign-off reads a copy of the SRAM's Liberty view whose address and mask
  pins allow the specification's 0.045 ns in place of the kit's 0.04 ns,
  which no sky130_fd_sc_hd driver meets at ss (specification, *Memories*).
  Its `electrical` check reads at worst 0.0424 ns at ss, 0.0280 ns at tt
  and 0.0221 ns at ff on both revisions. The own check `sram_pin_slew`
  agrees on the flow's parasitics (0.0424 / 0.0281 / 0.0221 ns).
- Own checks: the scan shift and four-state simulations pass on both
  revisions, and so does `sram_pin_slew`. `make targets` misses the four
  clock targets on each (below), so `make signoff` ended with status 2.
- The final databases of both revisions have the same MD5 sums as those of
  run `signoff-12` (commit 221317b), so every layout figure equals that
  run's. Against release 1.0 (commit f9388f6, run `signoff-11`) the base
  changes in the route of bank 0's `addr1[1]` net: the timing ECO routes an
  SRAM pin net over 0.043 ns at ss again inside a straight guide. The route
  trials behind that fix, `runs/signoff-12/route_trial.tcl`, run on the
  routed database of commit 67bf715 and are not part of the flow.
- The commits after 8c0acaf change documents and records, and the `ci`
  rule of the Makefile, which now builds sign-off's copy of the SRAM view
  before the early sign-off of the placed database. No stage's inputs
  changed: `make gds eco` at commit 3501fc7 in the run's build redid
  nothing.

**Not met:** the own clock tree targets, which both revisions miss at ss
and at ff; `make targets` fails on them (4 of 35 targets for the base and 4
of 37 for the ECO revision in `signoff-13`). Three attempts have missed
them. They stand in `signoff/pending` and under *Closed and open*. They are
the project's own targets, derived in the specification (*Clock trees*).
No sign-off check fails on them, and setup and hold pass at every corner
with these trees.

The RTL was frozen at commit 3655a22 with the outline (die 2041.155 um by
3051.730 um, 6.229 mm2, core 2020.78 um by 3030.08 um). It has changed once
since then, for a register stage behind `rst_n` (commit 37939a3; the reason is
in the specification, *Reset distribution*). The outline did not
change. The ECO revision is a patch of that RTL (below).

### Targets against measured results

All figures come from run `signoff-13` on commit 8c0acaf (record
`runs/signoff-13.rst`, sign-off's `report.json` of each revision, `make
targets`, `make sram_pin_slew`). `runs/signoff.csv` holds both revisions'
rows, which that run's recorded runs left unchanged from `signoff-12`.

| Target | Specification | Base, `signoff-13` | ECO, `signoff-13` |
|---|---|---|---|
| Throughput | 8 cycles a point, 10.02 M points/s | 8 cycles, 10.02 M points/s | 8 cycles without grid writes; 8.726 in a load whose every write meets a read |
| Latency | at most 24 cycles | 24 cycles | 24 cycles |
| Setup, func | 12.475 ns at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | +0.415 / +2.742 / +3.656 ns at ss / tt / ff | +0.448 / +2.741 / +3.656 ns |
| Setup, shift | 50 ns | +15.188 ns at ss | +15.184 ns at ss |
| Hold, both modes | met at ss, tt and ff | +0.341 / +0.100 / +0.046 ns | +0.340 / +0.089 / +0.039 ns |
| Slew, capacitance, fanout | 1 ns; Liberty's limits | met (19 of 19 items) | met (19 of 19 items) |
| SRAM address and mask pin slew | 0.045 ns (Liberty's 0.04 ns, which no cell meets) | sign-off 0.0424 / 0.0280 / 0.0221 ns at ss / tt / ff; own check 0.0424 / 0.0281 / 0.0221 ns; none over | the same |
| Clock slew | 150 ps at tt | 121.58 ps, none over | 121.60 ps, none over |
| Antennas | none | none | none |
| Clock tree (own target) | insertion 5.5 / 2.2 ns, spread 0.7 / 0.3 ns at ss / ff | 4.617 to 5.569 ns, 0.951 ns at ss (**missed**); 0.338 ns at ff (**missed**) | 4.618 to 5.569 ns, 0.951 ns at ss (**missed**); 0.339 ns at ff (**missed**) |
| Port-register skew (own target) | 0.37 ns | `pt_*` 0.435 ns at ss (**missed**) | `pt_*` 0.432 ns at ss (**missed**) |
| ECO disturbance | at most 150 cells added, 300 moved | | 100 added, 3 moved, 6 removed, 5 resized, 568 nets routed again (goals met) |
| Size | about 38,000 cells (estimate; locked 76,000) | 67,413 cells at synthesis, 86,477 in the final database | 67,461 cells at synthesis, 86,612 placed |
| Floorplan | 46%, 1.5:1, taller than wide | 46.0% at the floorplan, core 2020.78 x 3030.08 um, die 6.229 mm2 | same outline (frozen) |
| IR drop | 3% per rail | 0.062% (1.11 mV) | 0.062% (1.11 mV) |
| Power | no limit | 204.9 mW on the workload, 99.7 mW of it SRAMs | 205.1 mW |
| DRC, LVS | clean | 0, clean | 0, clean |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 100% and 95% (control) | 100%, 100%; 100% and 95% (control; 100% in the release run) |
| Own checks | scan shift, four-state, SRAM pin slew, targets | pass (6,204 flops), pass, pass, 4 of 35 targets missed | pass (6,207 flops), pass, pass, 4 of 37 targets missed |
| Run time of `make signoff` | 4 h 30 min (base to GDS 2 h 15 min) | 3 h 12 min 15 s for both revisions; base to GDS 1 h 29 min | |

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
  block that repairs on the extracted parasitics, routes an SRAM address
  or mask pin net over 0.043 ns again inside a straight guide, and routes
  once; fill and GDS.
- Release 1.0 (commit f9388f6): one `make signoff` from an
  empty `build/` signed off both revisions with their release bars (run
  `signoff-11`). Release 1.1 (commit 8c0acaf) did the same within the
  run-time budget, with sign-off holding the SRAM address and mask pins to
  0.045 ns (run `signoff-13`). Neither has a tag in the repository; each is
  known by its commit.
- Base revision: SIGNOFF PASS in run `signoff-13`, 29 checks with `lock`,
  and SIGNOFF PASS with the release bars, 30 checks. Setup and hold pass in
  both modes at every corner. Slew, capacitance and fanout pass, the SRAM
  address and mask pins at 0.045 ns among them, and so do clock slew,
  antennas, DRC, LVS, IR drop and power.
- ECO revision: SIGNOFF PASS in run `signoff-13`, 30 checks, and SIGNOFF
  PASS with the release bars, 31 checks, with 100 cells added and 3 moved.
- The run time of `make signoff`: 3 h 12 min 15 s from an empty `build/`
  for both revisions in run `signoff-13`, against 4 h 30 min, and 1 h 29
  min for the base to GDS against 2 h 15 min. Runs `signoff-7` to
  `signoff-11` missed the budget on an earlier, slower machine (5 h 01 min
  36 s in `signoff-11` on the same flow but for the SRAM pin reroute);
  the ECO's build after the base's GDS and its sign-off still set the run's
  length (*Design review*, F3).
- Hand-off views of both revisions, built by `make views` and `make
  eco_views` in run `signoff-13` (GDS, LEF, Liberty at three corners,
  netlists, SPEF at three corners, SDC of both modes).
- The own checks: scan shift simulation through every chain, the
  four-state reset simulation and the SRAM pin slew check pass on both
  revisions (*Verification*, *Own checks*).
- CI places without the timing-driven passes of global placement. It ran in
  11 min 2 s on a clean clone of commit 3e1940a, 9 min 14 s on commit
  9933248 and 10 min 34 s on commit 2b2240c, each beside a run of the flow
  (4 passed, 0 failed; on 3e1940a `lock` did not apply, since that clone
  did not lie beside the locked limits), and in 5 min 49 s on commit
  f2f41e3 alone on the earlier machine. On commit c09fcc1 it ran in 12 min
  48 s (4 passed, 0 failed, 8 threads, beside the ECO's function checks),
  on commit 3962978, the record of release 1.0, in 8 min 52 s (4 passed, 0
  failed, 8 threads, alone), and on commit 0575788, the record of run
  `signoff-12`, in 7 min 25 s (4 passed, 0 failed, 8 threads, beside a
  rebuild of the base from its timing ECO stage). On commit 8c0acaf its
  early sign-off failed (3 passed, 1 failed), because the configuration
  named sign-off's copy of the SRAM view and `make ci` did not build it;
  on commit 3501fc7, which builds it, CI ran in 6 min 53 s (4 passed, 0
  failed, 8 threads, alone).

Open:

- The `clk` tree misses the specification's targets (*Clock trees*).
  Insertion at ss runs from 4.617 to 5.569 ns against at most 5.5 ns, the
  spread is 0.951 ns at ss against 0.7 ns and 0.338 ns at ff against 0.3
  ns, and the `pt_*` port registers are 0.435 ns apart against the
  project's 0.37 ns (run `signoff-13`, `make targets`, 4 of 35 targets
  missed; its ECO revision reads 4.618 to 5.569 ns, 0.951 ns,
  0.339 ns and 0.432 ns). Three attempts have missed these targets: the stock
  balance (`signoff-2`); gate copies per tile, clock nets on met3 and met4
  and a lower balance target (`signoff-3`); and clock nets split by
  estimated slew (`signoff-4` to `signoff-6`). The balance acts on
  placement estimates, and the spread grows after routing. No stage
  balances the routed tree. Both rows stand in `signoff/pending`. Setup and
  hold pass at every corner with these trees.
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

Run `signoff-13` signs off the ECO revision on its own base build (record
`runs/signoff-13.rst`); run `eco-5` signed it off first, on the base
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
| `make signoff` | both revisions from a clean checkout: the base to GDS, then for each revision `signoff run --record` with the own checks and `signoff run --release`, side by side, and its hand-off views, then `sram_pin_slew` on it; the ECO revision is built on the base database meanwhile. Logs in `build/scc/logs/{signoff,release,sram_pin_slew}_{scc,scc_eco}.log`, verdicts printed at the end |
| `make release` | the two release runs alone, on what is built, in `build/signoff/scc_release` and `build/signoff/scc_eco_release` |
| `make scan_shift_sim`, `make four_state_sim`, `make targets`, `make sram_pin_slew` | the own checks alone |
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
the 15 cores. On the machine of runs `signoff-6` to `signoff-11`, run
`signoff-11` (`runs/signoff-11/stages.txt`) took 2 h 07 min for the base
from synthesis to GDS (5 h 06 min with the flow of `signoff-7`). Then, side
by side, the base's two sign-off runs took 77 min each, most of it DRC,
while the ECO's first stage took 61 min with three detailed routes, its
repair stage 29 min and its report and GDS 7 min; the ECO's two sign-off
runs took 70 and 76 min, and the whole run 5 h 01 min 36 s. On the faster
machine of runs `signoff-12` and `signoff-13`, run `signoff-13`
(`runs/signoff-13/stages.txt`) took 1 h 29 min for the base from synthesis
to GDS. Then the base's two sign-off runs took 45 min side by side with the
ECO's build (51 min, four detailed routes), the ECO's two sign-off runs 45
min, and the whole run 3 h 12 min 15 s.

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
