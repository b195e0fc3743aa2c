# scc: space-charge distortion corrector

`scc` is the space-charge distortion corrector of a TPC sector chip. It takes
clusters in sector-local pad row, pad and time, interpolates the distortion
vector from a 16x16x16 cubic spline grid held in eight SRAMs, adds it, rotates
the result by the sector angle and sends global points to the track seeder, one
point every 8 cycles at 80.16 MHz. It is built in sky130 with the
sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. The
specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`).

![routed block](runs/signoff-3/layout.png)

The picture is the routed block of run `signoff-3`: macros in the north with
their read edges in red, the pin cells in yellow, the logic band in the south
and the central channel between the macro columns, cells in blue (registers in
orange) and the signal routing drawn faintly. Fill, taps and the power straps
are left out.

## Status

The block is **not signed off**. The closing run `signoff-3` (`make signoff`
once in a clean clone of commit ba2bcc4, record `runs/signoff-3.rst`) ends in
SIGNOFF FAIL: 27 checks pass, setup and hold in both modes at every corner,
slew and capacitance, DRC and LVS clean among them; `antenna` (one scan input
net) and `clocks` (clock slew at tt) fail. Of the own checks the scan shift
simulation and the four-state simulation pass, and the target script misses
four targets, all from the spread of the routed `clk` tree. The failures and
misses stand in `signoff/pending`. Its figures are in `runs/signoff.csv`.

The RTL was frozen at commit 3655a22 with the outline (die 2041.155 um by
3051.730 um, 6.229 mm2, core 2020.78 um by 3030.08 um). It changed once since,
for a register stage behind `rst_n` (commit 37939a3, reason in the
specification, *Reset distribution*), and the outline did not change.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8 cycles a point, 10.02 M points/s | 8 cycles, 10.02 M points/s | `signoff-3` (bench, goals), ba2bcc4 |
| Latency | at most 24 cycles | 24 cycles | `signoff-3` (bench, goals), ba2bcc4 |
| Clock, setup | 12.475 ns at ss_100C_1v60, 5% OCV, 0.37 ns | +0.402 ns (func), +15.390 ns (shift) | `signoff-3`, ba2bcc4 |
| Hold | met at ss, tt and ff | +0.305 / +0.103 / +0.038 ns | `signoff-3`, ba2bcc4 |
| Slew, capacitance, fanout | 1 ns; Liberty's limits | met (19 of 19 items) | `signoff-3`, ba2bcc4 |
| Clock slew | 150 ps at tt | 230.5 ps on 58 of 6,204 pins (**open**) | `signoff-3`, ba2bcc4 |
| Antennas | none | 1 net (**open**) | `signoff-3`, ba2bcc4 |
| Clock tree (own target) | insertion 5.5 / 2.2 ns, spread 0.7 / 0.3 ns at ss / ff | 4.696 to 5.907 ns, 1.211 ns at ss; 1.713 to 2.142 ns, 0.429 ns at ff (**open**) | `signoff-3` (targets), ba2bcc4 |
| Port-register skew (own target) | 0.37 ns | 0.072 to 0.415 ns; `pt_*` at ss over (**open**) | `signoff-3` (targets), ba2bcc4 |
| Size | about 38,000 cells (estimate; locked 76,000, 1.5x allowed) | 67,413 cells at synthesis, 88,421 placed at eight lanes | `signoff-3`, ba2bcc4 |
| Floorplan | 46%, 1.5:1, taller than wide | 46.00%, core 2020.78 x 3030.08 um, die 6.229 mm2 (goals met) | `signoff-3` (goals, targets), ba2bcc4 |
| IR drop | 3% per rail | 0.06% (1.1 mV), met5 strap pins as supplies | `signoff-3`, ba2bcc4 |
| Power | no limit | 201.9 mW on the workload, 99.7 mW of it SRAMs | `signoff-3`, ba2bcc4 |
| DRC, LVS | clean | 0, clean | `signoff-3`, ba2bcc4 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 100% and 100% | `signoff-3`, ba2bcc4 |

Figures of each run are in `runs/` (`runs/README.rst` has the table).

## Closed and open

Closed:

- Specification, interface, fixed-point formats and the review table
  (`doc/design_review.rst`), with the reviews of the routed block (C1 to C7),
  of the reset register stage (T1 to T7) and of the ECO revision (E1 to E6).
- Bit-exact reference model and self-checking testbench of nine runs, with
  coverage (100% of lines and branches) and mutants in CI.
- Flow from synthesis to GDS in `make`, with scan chains stitched by
  placement, clock gates copied to their registers, clock nets on met3 and
  met4, per-corner parasitics fitted to the block's own extraction
  (`scripts/rc_fit.py`), antenna repair with a LEF copy of the SRAM that has
  antenna figures, a timing ECO on the routed block, fill and GDS.
  `make views` writes the hand-off views.
- Slew at ss (572 pins over in `signoff-2`, none in `signoff-3`) and the
  setup margin of `rst_n` (+0.021 ns in `signoff-2`, +0.402 ns worst setup in
  `signoff-3`).
- The own checks: scan shift simulation through every chain, four-state reset
  simulation, and the target script (`doc/verification.rst`, *Own checks*).
- CI places without the timing-driven passes of global placement.

Open (each with its figure in `signoff/pending`):

- `antenna`: one scan input net (`u_reduce.tag[15]/SCD`, met1 side-area ratio
  1469.74 against 400) left by the timing ECO's last antenna round.
- `clocks`: 230.5 ps of clock slew at tt on 58 of 6,204 register clock pins.
  Leaves below the clock gate copies span up to 200 um. This is the second
  attempt on this check, after `signoff-2`'s 158.6 ps on 20 pins.
- The routed `clk` tree spreads over 1.211 ns at ss against the derived
  0.7 ns, reaches 5.907 ns against 5.5 ns, and the `pt_*` port registers are
  0.415 ns apart against 0.37 ns. The balance acts on the tree stage's
  estimates only (0.67 ns of spread there).

## ECO revision

The ECO revision stalls the corrector only in the cycle in which a grid write
hits the bank and address of a read in flight (`doc/specification.rst`, *ECO
revision*). It is the patch `eco/rtl.patch` with its testbench patch
`eco/tb.patch`, applied by make to a copy under `build/scc_eco/src`, and the
script `flow/eco.tcl`, which changes the routed base database. The frozen
design's RTL, testbench and scripts are unchanged, so `make` still builds the
base revision. The first ECO run `eco-0` on the database of `signoff-3` (record
`runs/eco-0.rst`) added 150 cells and moved none; sign-off proves its netlist
equal to the patched RTL and holds every frozen item (ports, clock tree, pins,
outline, met5), and the ECO bench passes 11 of 11 runs with 100% coverage.
It misses setup by 13.8 ns on the new path from the stall register to
`clu_ready` and slew on 599 pins, so the ECO revision is **not signed off**
either (rows `scc_eco:*` in `signoff/pending`). `make views` and
`make eco_views` write the hand-off views of each revision (GDS, LEF,
Liberty of both corners, netlists, SPEF, SDC); the views of both were
written from the databases of `signoff-3` and `eco-0` by `flow/views.tcl`
with the commands of those targets, run by hand. No release was made, since nothing may
be open at one.

## Tools

The project needs the machine's EDA tools on the PATH: `signoff` (the sign-off
command, which judges the block), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and
GNU make, with the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros). Nothing of the PDK is copied into the repository.

## Use

The test command is `make ci`. It runs `signoff run signoff/scc.toml --only
lock,design,bench,coverage,mutants`, the flow through the placement check
(without the timing-driven passes of global placement), `signoff run --early`
on the placed database and `scripts/check_floorplan.tcl`, and ends with a line
`ci: N passed, N failed`.

| Command | Result |
|---|---|
| `make synth` | netlist `build/scc/1_synth.v` and counts by unit |
| `make place` | floorplan, placement, scan chains and repair, `build/scc/3_place.odb` |
| `make cts`, `make route_global`, `make route_detail` | clock trees, global and detailed routing |
| `make antennas`, `make eco_timing` | antenna repair; timing ECO on the routed block |
| `make final`, `make gds` | fill, final database, DEF, netlists, timing reports; GDS |
| `make views` | hand-off views in `build/scc/handoff`: GDS, LEF abstract, Liberty of the slow and fast corners, netlists, SPEF of both corners, SDC |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/scc.toml --record` and the own checks |
| `make eco`, `make eco_signoff`, `make eco_views` | the ECO revision on the routed base database, its sign-off and own checks, its hand-off views |
| `make scan_shift_sim`, `make four_state_sim`, `make targets` | the own checks alone |
| `make check_floorplan` | the floorplan and scan targets against the placed database |
| `make layout_png`, `make final_png` | pictures of the placed and of the routed block |
| `make ci` | the integration checks above |

`build/` is where every result goes. A stage is redone when the content of its
inputs changes. `THREADS` (default 8) sets the thread count of OpenROAD, and
runs repeat exactly at a fixed count; stages record it, so use one count
throughout. The closing run `signoff-3` took 1 h 40 min from synthesis to GDS on 8
threads (global placement 9.5 min, detailed routing 18 min, three antenna
rounds 22 min, the timing ECO 29 min) and the whole sign-off run 30 minutes
more (`-j 8`, 25 of them DRC).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `scc` |
| `tb/` | reference model (`scc_model_pkg.sv`), testbench (`scc_tb.sv`), benches of the own checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO script and the settings |
| `eco/` | the ECO revision's RTL and testbench patches and its make rules |
| `scripts/` | floorplan check, own checks, RC fit, slew table, layout picture, CI driver |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table, records and `signoff.csv` |
