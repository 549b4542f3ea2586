# Miyazaki-MCS

Miyazaki-MCS is the media cache scheduler of an SMR drive controller SoC, built as one hard block (level `mcs`) on sky130hd (sky130_fd_sc_hd) at 75 MHz. It takes host reads and writes and firmware destage moves on a 96-bit command port, resolves each one against a two-way extent map of the media cache, holds up to `QUEUE_DEPTH` (24) candidates with a dependency matrix, prices them from the latest head position with four lanes that read a seek-profile table, and issues the cheapest eligible one on a 64-bit issue port. Firmware loads the tables and reads status over AXI4-Lite on its own clock. Eight SRAM macros hold the extent map (four 512x32), the band write pointers (two 512x32) and two copies of the seek profile (256x32).

![Placed block](runs/placed.png)

The picture is the placed database of run frozen-place (`make layout-png`): the extent-map row above, the band tables and seek copies below, the logic between them, and the met4 and met5 grid over all. North is up.

## Targets and results

Figures come from the RTL and flow of commit 8575035 (runs frozen-place and queue-depth in `runs/`, the bench in CI). Sign-off has not been run past placement, so the block is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 75 MHz: placed setup slack at ss_100C_1v60 in `func`, with scan, clock gates, 5% OCV, 0.40 ns uncertainty | no worse than -0.67 ns (5% of the period) at placement | -0.049 ns (TNS -0.049 ns) | frozen-place |
| Cells (planned about 36,000, ceiling 72,000) | `QUEUE_DEPTH` nearest 36,000 | 50,946 at depth 24 (61,813 at 32) | frozen-place, queue-depth |
| Utilization at the floorplan | 46% | 46.0%, core 4,021.3 x 1,341.0 um | frozen-place |
| Commands accepted per cycle | at least 1.0 | 1.000 | bench `test=workload,seed=1` |
| Acceptance to `iss_valid`, empty scheduler | at most 5 cycles | 5 | bench `test=workload,seed=1` |
| Head update to re-ranked offer | at most `QUEUE_DEPTH`/4 + 5 = 11 | 11 | bench `test=workload,seed=1` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | CI, `make bench` |
| Pins | north and south edges only | passes `make check-place` | frozen-place |
| Macros | no macro within 20 um of the core edge | 40 um at the row ends | frozen-place |
| Scan | 7 balanced `clk` chains, 1 `axi_clk` chain | 7 x 1,241 and 1 x 94 flops | frozen-place |
| Setup and hold after the clock tree, both corners | not negative | trial only: +0.086 ns setup (ss), +0.034 ns hold (ff), on placement parasitics | first-tree |
| Routing, antennas, DRC, LVS | clean | not run; global routing overflows (49,536) | first-tree |
| Static IR drop per rail | at most 3% | not run | |
| Hold at ff, shift mode, crossings, equivalence, gate simulation, power | pass | not run | |

## What is closed and what is open

Closed in this revision: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`), the full RTL with all eight macros at `QUEUE_DEPTH` 24, the testbench (ten runs, all passing, with mutants in CI), both Murphi ordering models (`make model`, 99 s and 177 s), the Python reference model with 49 tests, the four-state reset check, the macro-pin reset check, the constraints for both modes, and the flow through detailed placement on the designed floorplan with placed timing inside the stage target.

Open, each with its figure in `signoff/pending` or in the run records:

- The clock tree and global routing exist as a first trial (run first-tree). Global routing overflows at the queue cluster and the south mouth of the central channel, `scan_en` is unbuffered, and three outer macro clock pins exceed the slew limit. Detailed routing, GDS and the full sign-off run are not done, so no check past placement has passed.
- The RTL is not frozen and the outline is not fixed; both wait for the first full sign-off run.
- The ECO (review findings R8 and R9) and the routed pin-access check (R10) are not built (`signoff/pending`).
- Known weaknesses: two of the band table's forwarding slots are not exercised by any test (forcing them off leaves every run passing); the bench's settle window for an arrival into a busy queue covers depths up to 36 only; the ordering models leave out the items that `doc/plan.rst` lists, among them firmware band-pointer writes while a move is outstanding; a reset between a move's two beats is specified but not sent by any bench run; two mutants survive (a write-half bit of seek copy 1, which no port reads in this revision, and the AXI read preference after `axi_rst_n`).
- Figures through the SRAMs rest on their typical-only Liberty views with a 10% derate and are estimates.

## Using the repository

You need the `signoff` command (the project's sign-off tool, installed on the build machine), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 and the sky130A PDK in `$PDK_ROOT`. The Murphi models also need `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make test` | The CI test command: testbench and mutants through `signoff`, the reference-model tests, the four-state reset check, and the flow through global placement with its constraint, floorplan and early sign-off checks |
| `make bench` | `signoff run signoff/mcs.toml --only lock,design,bench,mutants` |
| `make model` | Both Murphi ordering models (outside CI) |
| `make model-test` | Unit tests of the Python reference model |
| `make xcheck` | Four-state Icarus simulation: no control output is unknown after reset |
| `make place` | Synthesis, floorplan, scan replacement, global placement, placement repair and detailed placement |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |

`.ci/run` installs what is missing and calls `make test`. Build results go to `build/`, and a stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Murphi ordering models and the Python reference model |
| `tests/` | Reference-model tests, the four-state check, test inputs |
| `flow/` | Constraints by mode, the Tcl flow library and the block's setup and floorplan |
| `scripts/` | Stage stamps, SRAM view copies, floorplan check, layout picture |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | The plan (specification), the interface, the design review |
| `runs/` | Run table, run records and report excerpts |
