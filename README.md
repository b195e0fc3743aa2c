# scc: space-charge distortion corrector

`scc` is the space-charge distortion corrector of a TPC sector chip. It takes
clusters in sector-local pad row, pad and time, interpolates the distortion
vector from a 16x16x16 cubic spline grid held in eight SRAMs, adds it, rotates
the result by the sector angle and sends global points to the track seeder, one
point every 8 cycles at 80.16 MHz. It is built in sky130 with the
sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. The
specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`).

![placed block](runs/place-1/layout.png)

The picture is the placed block of run `place-1` (macros in the north, the
logic band in the south).

## Status

The block is not signed off. The RTL, the reference model, the testbench, the
constraints and the flow through detailed placement exist and run. Figures
below come from commit 40fb405 (placement) and 317310e (bench and mutants),
with the run named in each row. Clock
trees, routing, GDS and a whole sign-off run are not done yet, so every check
that needs a routed database is open in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8 cycles a point, 10.02 M points/s | 8 cycles, 10.02 M points/s | bench `workload` in `make ci`, 317310e |
| Latency | at most 24 cycles | 24 cycles | bench `workload` in `make ci`, 317310e |
| Clock | 12.475 ns at ss_100C_1v60 | placed: setup WNS -0.157 ns on one endpoint, hold met at ss and ff (no clock tree, no routing) | `place-1`, 40fb405 |
| Size | about 38,000 cells (estimate) | 67,557 cells at synthesis, 75,091 after repair, at eight lanes | `place-1`, 40fb405 |
| Floorplan | 46%, 1.5:1, taller than wide | 46.04%, die 2041.5 um by 3052.2 um | `place-1`, 40fb405 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 and one proved equivalent | `make ci` function check, 317310e |
| IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run (no GDS) | |

Figures of each run are in `runs/` (`runs/README.rst` has the table).

## Closed and open

Closed:

- Specification, interface, fixed-point formats and the review table
  (`doc/design_review.rst`).
- Bit-exact reference model and self-checking testbench of nine runs; they
  pass on the RTL with every point checked.
- Lane count: eight lanes, with the planned size corrected to about 64,000
  cells (`runs/synth-trial.rst`).
- Flow through detailed placement with scan chains stitched, placed setup
  slack within 5% of the period at ss (`runs/place-1.rst`), and CI.
- The second review's cases S1 to S3 (`doc/design_review.rst`), built in and
  covered by the `core_reset`, `axi_reset`, `backpressure` and `gridwrite`
  runs and the port checks of every run.

Open:

- One placed endpoint misses setup at ss by 0.157 ns (`runs/place-1.rst`).
- The SRAM address and mask pins reach 0.040 to 0.043 ns against the
  macro's 0.04 ns limit at placement.
- Coverage is not in CI: Verilator's coverage build evaluates the constant
  functions of the weight unit differently (`doc/verification.rst`).
- Clock trees, routing, GDS, the whole sign-off run and RTL freeze.
- The project's own scan shift simulation, four-state simulation and
  target script.

## Tools

The project needs the machine's EDA tools on the PATH: `signoff` (the sign-off
command), Yosys with read_slang, OpenROAD, Verilator, KLayout, Python 3 and
GNU make, with the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros). Nothing of the PDK is copied into the repository.

## Use

The test command is `make ci`. It runs `signoff run signoff/scc.toml --only
lock,design,bench,mutants`, the flow through the placement check, `signoff
run --early` on the placed database and `scripts/check_floorplan.tcl`, and
ends with a line `ci: N passed, N failed`.

| Command | Result |
|---|---|
| `make synth` | netlist `build/scc/1_synth.v` and counts by unit |
| `make place` | floorplan, placement, scan chains and repair, `build/scc/3_place.odb` |
| `make check_place` | the placement check of both modes |
| `make check_floorplan` | the floorplan and scan targets against the placed database |
| `make layout_png` | the picture of the placed block |
| `make ci` | the integration checks above |
| `signoff run signoff/scc.toml --only design,bench` | the testbench on the RTL |

`build/` is where every result goes. A stage is redone when the content of its
inputs changes. `THREADS` (default 8) sets the thread count of OpenROAD, and
runs repeat exactly at a fixed count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `scc` |
| `tb/` | reference model (`scc_model_pkg.sv`) and testbench (`scc_tb.sv`) |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings |
| `scripts/` | floorplan check, layout picture, CI driver |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
