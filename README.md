# scc: space-charge distortion corrector

`scc` is the space-charge distortion corrector of a TPC sector chip. It takes
clusters in sector-local pad row, pad and time, interpolates the distortion
vector from a 16x16x16 cubic spline grid held in eight SRAMs, adds it, rotates
the result by the sector angle and sends global points to the track seeder, one
point every 8 cycles at 80.16 MHz. It is built in sky130 with the
sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. The
specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`).

![routed block](runs/signoff-2/layout.png)

The picture is the routed block of run `signoff-2` (macros in the north, the
logic band in the south).

## Status

The block is **not signed off**. The whole sign-off run `signoff-2`
(`make signoff` on the flow of commit 0661262 and the RTL frozen at 3655a22,
record `runs/signoff-2.rst`) ends in SIGNOFF FAIL: 27 checks pass, setup and
hold among them in both modes at every corner, DRC and LVS clean; `clocks`
and `electrical` fail and now stand in `signoff/pending` (see *Open*). Its figures are in
`runs/signoff.csv`. The RTL, the reference model, the testbench, the
constraints and the flow from synthesis to GDS run from `make`.

The RTL is frozen since commit 3655a22, with the outline: die 2041.155 um by
3051.730 um (6.229 mm2), core 2020.78 um by 3030.08 um
(`doc/specification.rst`, *Floorplan*). A later RTL change needs a reason from
a report, a review or a failing test.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8 cycles a point, 10.02 M points/s | 8 cycles, 10.02 M points/s | `signoff-2` (bench, goals), 0661262 |
| Latency | at most 24 cycles | 24 cycles | `signoff-2` (bench, goals), 0661262 |
| Clock, setup | 12.475 ns at ss_100C_1v60, 5% OCV, 0.37 ns | +0.021 ns (func), +15.199 ns (shift) | `signoff-2`, 0661262 |
| Hold | met at ss, tt and ff | +0.302 / +0.110 / +0.047 ns | `signoff-2`, 0661262 |
| Clock slew | 150 ps at tt | 158.6 ps on 20 of 6,179 pins (**open**) | `signoff-2`, 0661262 |
| Slew | 1 ns | 572 pins over at ss, worst 1.366 ns (**open**); met at tt and ff | `signoff-2`, 0661262 |
| Size | about 38,000 cells (estimate; locked 76,000, 1.5x allowed) | 67,151 cells at synthesis, 90,048 placed at eight lanes | `signoff-2`, 0661262 |
| Floorplan | 46%, 1.5:1, taller than wide | 46.00%, core 2020.78 x 3030.08 um, die 6.229 mm2 | `signoff-2` (targets), 25c1419 |
| Port-register skew (own target) | 0.37 ns | 0.030 to 0.196 ns | `signoff-2` (targets), 25c1419 |
| IR drop | 3% per rail | 0.06% (1.1 mV), met5 strap pins as supplies | `signoff-2`, 0661262 |
| Power | no limit | 193.3 mW on the workload, 99.7 mW of it SRAMs | `signoff-2`, 0661262 |
| DRC, LVS, antennas | clean | 0, clean, 0 | `signoff-2`, 0661262 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 100% and 100% | `signoff-2`, 0661262 |

Figures of each run are in `runs/` (`runs/README.rst` has the table).

## Closed and open

Closed:

- Specification, interface, fixed-point formats and the review table
  (`doc/design_review.rst`).
- Bit-exact reference model and self-checking testbench of nine runs; they
  pass on the RTL with every point checked. Coverage (100% of lines and
  branches) and mutants run in CI.
- Lane count: eight lanes, with the planned size corrected to about 64,000
  cells (`runs/synth-trial.rst`).
- Flow from synthesis to GDS in `make`: scan chains stitched by placement,
  clock trees for `clk` and `s_axi_aclk`, global and detailed routing on met1
  to met4, antenna repair, a timing ECO on the routed block, fill and GDS.
- RTL freeze with the outline.
- The project's own checks: scan shift simulation through every chain of the
  final netlist, four-state reset simulation, and the target script
  (`doc/verification.rst`, *Own checks*).

Open (each with its figure in `signoff/pending`):

- `clocks`: clock slew 158.6 ps at tt_025C_1v80 against 150 ps on 20 of
  6,179 register clock pins. Leaf nets of the tree reach sinks far from their
  buffer. A repair of long clock wires after routing broke the `clk` trunk
  (`runs/signoff-1.rst`) and was taken out; the fix belongs in the tree
  stage.
- `electrical`: 572 pins over the 1 ns slew limit at ss (worst 1.366 ns),
  none at tt or ff. Drivers are sized on estimated parasitics and the routed
  wires with the kit's maximum RC are slower; the timing ECO's repair on
  placement estimates did not reach them.
- Setup at ss holds by 21 ps, on `rst_n` into a lane's clock gate; the flow's
  own extraction reads -0.036 ns there. `rst_n` has half a period to spread
  across the die.
- The ECO revision (the stall term beside the macros) is not started.

## Tools

The project needs the machine's EDA tools on the PATH: `signoff` (the sign-off
command, which judges the block), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and
GNU make, with the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros). Nothing of the PDK is copied into the repository.

## Use

The test command is `make ci`. It runs `signoff run signoff/scc.toml --only
lock,design,bench,coverage,mutants`, the flow through the placement check,
`signoff run --early` on the placed database and
`scripts/check_floorplan.tcl`, and ends with a line `ci: N passed, N failed`.

| Command | Result |
|---|---|
| `make synth` | netlist `build/scc/1_synth.v` and counts by unit |
| `make place` | floorplan, placement, scan chains and repair, `build/scc/3_place.odb` |
| `make cts`, `make route_global`, `make route_detail` | clock trees, global and detailed routing |
| `make antennas`, `make eco_timing` | antenna repair; timing ECO on the routed block |
| `make final`, `make gds` | fill, final database, DEF, netlists, timing reports; GDS |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/scc.toml --record` and the own checks |
| `make scan_shift_sim`, `make four_state_sim`, `make targets` | the own checks alone |
| `make check_floorplan` | the floorplan and scan targets against the placed database |
| `make layout_png`, `make final_png` | pictures of the placed and of the routed block |
| `make ci` | the integration checks above |

`build/` is where every result goes. A stage is redone when the content of its
inputs changes. `THREADS` (default 8) sets the thread count of OpenROAD, and
runs repeat exactly at a fixed count; stages record it, so use one count
throughout. The stages of the `signoff-2` build took about two hours on 8
threads, run in parts (detailed routing 20 min, each antenna round about
7 min), and the whole sign-off run about 24 minutes more (`-j 8`, most of it DRC).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `scc` |
| `tb/` | reference model (`scc_model_pkg.sv`), testbench (`scc_tb.sv`), benches of the own checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings |
| `scripts/` | floorplan check, own checks, layout picture, CI driver |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table, records and `signoff.csv` |
