# Miyazaki-MCS

Miyazaki-MCS is the media cache scheduler of an SMR drive controller SoC, built as one hard block (level `mcs`) on sky130hd (sky130_fd_sc_hd) at 75 MHz. It takes host reads and writes and firmware destage moves on a 96-bit command port, resolves each one against a two-way extent map of the media cache, holds up to `QUEUE_DEPTH` (24) candidates with a dependency matrix, prices them from the latest head position with four lanes that read a seek-profile table, and issues the cheapest eligible one on a 64-bit issue port. Firmware loads the tables and reads status over AXI4-Lite on its own clock. Eight SRAM macros hold the extent map (four 512x32), the band write pointers (two 512x32) and two copies of the seek profile (256x32).

![Block after global routing](runs/first-route.png)

The picture is the database of run first-route after global routing, with the clock tree and repair cells placed (`scripts/layout_png.py`): the extent-map row above, the band tables and seek copies below, the logic between them, and the met4 and met5 grid over all. North is up.

## RTL freeze and outline

The RTL is frozen at commit b93baf3, the last commit that changed `rtl/`. The reports of runs first-route and signoff-first call for no RTL change: what they show lies in the clock tree, routing and repair, not in the logic. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

`make outline` computes the outline from the synthesized netlist by the specification's definition of utilization (synthesized cell area plus macro area over core area, before scan, taps and buffering), at 46% and 3:1:

| Item | Figure |
|---|---|
| Synthesized cells | 50,946 cells, 390,994 um2 |
| Macros | 6 x 683.10 x 416.54 um and 2 x 479.78 x 397.50 um, 2,088,656 um2 |
| Core | 4,021.32 x 1,340.96 um (5.3924 mm2), 45.98% |
| Die | 4,048.92 x 1,373.60 um (5.5616 mm2), margins of 13.8 and 16.32 um |

## Targets and results

Figures come from run signoff-first: the full `signoff run` of both modes at ss, tt and ff (signoff 1.6d) on the database that the flow of commit 90f14bd builds (run first-route), recorded in `runs/signoff-first.rst` and `runs/signoff.csv`; and from the bench and mutants in CI. The verdict is SIGNOFF FAIL: detailed routing does not converge yet, so the database and GDS exist but are not clean. The block is not signed off. The clock-tree figures of run clock-feed (a changed tree stage on the same placement, placement parasitics) are given beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 75 MHz: setup slack at ss_100C_1v60 in `func`, propagated clocks, 5% OCV, 0.40 ns uncertainty | not negative | -4.324 ns (`candidate_kind[15]` to `iss_data[33]`), 396 endpoints; tt +1.231, ff +2.469 ns | signoff-first |
| Hold in `func` | not negative | -0.153 ns at ss, -0.134 at tt, -0.100 at ff, at port registers | signoff-first |
| `rst_n` bound from its 5.3 ns input delay at the registers' mean arrival | 10 ns | recovery slack -1.321 ns: the mean arrival is 5.79 ns at ss on routed parasitics | signoff-first |
| Port registers' spread from the mean arrival | 0.5 ns | 1.102 ns at ss, 0.582 ns at tt; 0.41 ns either side of a 4.44 ns mean with the gate feeders (placement parasitics) | signoff-first, clock-feed |
| Clock-pin slew at tt | 150 ps | 422.5 ps | signoff-first |
| Slew and capacitance | 0.75 ns (SDC), Liberty | 2,991 pins over at ss, worst 2.855 ns; 51 over capacitance | signoff-first |
| `shift` mode | met | setup +7.253 ns; hold -0.153 ns and removal -1.045 ns at ss | signoff-first |
| Cells (planned about 36,000, ceiling 72,000) | `QUEUE_DEPTH` nearest 36,000 | 50,938 synthesized at depth 24 (61,813 at 32); 65,045 placed | signoff-first, queue-depth |
| Utilization at the floorplan | 46% | 45.98%, core 4,021.32 x 1,340.96 um | `make outline` |
| Commands accepted per cycle | at least 1.0 | 1.000 | signoff-first (bench `test=workload,seed=1`) |
| Acceptance to `iss_valid`, empty scheduler | at most 5 cycles | 5 | signoff-first |
| Head update to re-ranked offer | at most `QUEUE_DEPTH`/4 + 5 = 11 | 11 | signoff-first |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-first, CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-first, CI |
| Equivalence, gate simulation, crossings, grid, placement, macros, SDC, exceptions | pass | pass | signoff-first |
| Scan | 7 balanced `clk` chains, 1 `axi_clk` chain, shifting | 7 x 1,241 and 1 x 94 flops; 256 bits through each with no mismatch on the final netlist | first-route |
| Global routing before detailed routing | no overflow | 1,344 | first-route |
| Detailed routing, antennas, DRC, LVS | clean | 26,465 routing violations by signoff's count (78,921 by the router's), 1,221 antenna nets, 9,767 DRC results, 379 LVS shorts | signoff-first |
| Static IR drop per rail, fed at the met5 strap ends on the west and east edges | at most 3% | not measured: the power analysis stops on the open port nets' parasitics | signoff-first |

## What is closed and what is open

Closed in this revision: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`), the full RTL with all eight macros at `QUEUE_DEPTH` 24, frozen; the testbench (ten runs, all passing, 100% of lines and branches covered, mutants 29 of 30 and 19 of 20, all three in CI); both Murphi ordering models (`make model`); the Python reference model with 49 tests; the four-state reset check; the macro-pin reset check; the scan-shift check on the stitched netlist (in CI) and on the final one; the constraints for both modes; a flow from RTL to a routed database and GDS (`make final`) on the designed floorplan, with the outline computed at freeze; and one full sign-off run of both modes at all three corners, with every failure in `signoff/pending` (run signoff-first).

Open, each with its figure in `signoff/pending` or in the run records:

- Detailed routing. Global routing reaches an overflow of 1,344, and the detailed router, capped at four rounds, left 78,921 violations, in the queue cluster between the extent-map row and the seek copies. There the cells fill 45 to 79% of each tile after the tree against a placement target of 35%, because placement repair adds 43% to the cell area after global placement (run signoff-first). Antennas, DRC and LVS follow it, and so do parasitics, power and IR, which stop on the port nets that the router left open. Trials with padded cells are recorded in `runs/runs.csv` as they finish.
- Timing. Setup at ss misses by 4.32 ns on routed parasitics, since no repair runs after routing yet and the unconverged router detours wires. The `rst_n` bound misses because the tree's mean arrival at ss (5.79 ns routed) leaves no room after the 5.3 ns input delay; the gate feeders of run clock-feed bring it to 4.44 ns on placement parasitics, still above the 4.4 ns or so that the bound needs. Hold at ports and removal in `shift` follow the port registers' spread.
- The ECO (review findings R8 and R9) is not built (`signoff/pending`).
- Known weaknesses: two of the band table's forwarding slots are not exercised by any test (forcing them off leaves every run passing, including the new timed moves after an upper-half destination beat); the bench's settle window for an arrival into a busy queue covers depths up to 36 only; the ordering models leave out the items that `doc/plan.rst` lists, among them firmware band-pointer writes while a move is outstanding; a reset between a move's two beats is specified but not sent by any bench run; two mutants survive (a write-half bit of seek copy 1, which no port reads in this revision, and the AXI read preference after `axi_rst_n`); the scan-shift check assumes that a lockup latch adds no cycle, and none exists to test it.
- Figures through the SRAMs rest on their typical-only Liberty views with a 10% derate and are estimates.

## Using the repository

You need the `signoff` command (the project's sign-off tool, installed on the build machine; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 and the sky130A PDK in `$PDK_ROOT`. The Murphi models also need `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make test` | The CI test command: testbench, mutants and coverage through `signoff`, the reference-model tests, the four-state reset check, the macro-pin reset check, and the flow through global placement with its constraint, floorplan, early sign-off and scan-shift checks |
| `make bench` | `signoff run signoff/mcs.toml --only lock,design,bench,mutants,coverage` |
| `make model` | Both Murphi ordering models (outside CI) |
| `make model-test` | Unit tests of the Python reference model |
| `make xcheck` | Four-state Icarus simulation: no control output is unknown after reset |
| `make place` | Synthesis, floorplan, scan replacement, global placement, placement repair and detailed placement |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make final` | The flow on to the clock tree, routing, fill, the final database, DEF, netlist and GDS |
| `make signoff` | `make final`, the scan-shift check on the final netlist, then the full `signoff run signoff/mcs.toml` |
| `make scan-shift` | Shifts a pattern through all eight chains of the final netlist (`scan-shift-placed` does so after global placement, `scan-shift-bad` on two broken chains) |
| `make outline` | Core and die outline at 46% and 3:1 from the synthesized area |

`.ci/run` installs what is missing and calls `make test`. Build results go to `build/`, and a stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Murphi ordering models and the Python reference model |
| `tests/` | Reference-model tests, the four-state check, the scan-shift testbench and cell models, test inputs |
| `flow/` | Constraints by mode, the Tcl flow library and the block's setup and floorplan |
| `scripts/` | Stage stamps, SRAM view copies, floorplan check, layout picture, scan-shift check, GDS stream-out, outline and IR feed points |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | The plan (specification), the interface, the design review |
| `runs/` | Run table, run records and report excerpts |
