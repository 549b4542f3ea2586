# Miyazaki-MCS

Miyazaki-MCS is the media cache scheduler of an SMR drive controller SoC, built as one hard block (level `mcs`) on sky130hd (sky130_fd_sc_hd) at 75 MHz. It takes host reads and writes and firmware destage moves on a 96-bit command port, resolves each one against a two-way extent map of the media cache, holds up to `QUEUE_DEPTH` (24) candidates with a dependency matrix, prices them from the latest head position with four lanes that read a seek-profile table, and issues the cheapest eligible one on a 64-bit issue port. Firmware loads the tables and reads status over AXI4-Lite on its own clock. Eight SRAM macros hold the extent map (four 512x32), the band write pointers (two 512x32) and two copies of the seek profile (256x32).

![Block after the clock tree](runs/pad-route.png)

The picture is the database of run pad-route after the clock tree (`scripts/layout_png.py`): the extent-map row above, the band tables and seek copies below, the logic between them with the thinned queue cluster in the middle, and the met4 and met5 grid over all. North is up.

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

Figures come from run signoff-second: the full `signoff run` of both modes at ss, tt and ff (signoff 1.6d) on the database that the flow of commit 91eeab5 builds (run pad-route), recorded in `runs/pad-route.rst` and `runs/signoff.csv`, and from the bench and mutants in CI. The verdict is SIGNOFF OPEN: every failure is listed in `signoff/pending`, and detailed routing does not converge yet, so the database and GDS exist but are not clean. The block is not signed off. The first full run (signoff-first, flow of commit 90f14bd) is in `runs/signoff-first.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 75 MHz: setup slack at ss_100C_1v60 in `func`, propagated clocks, 5% OCV, 0.40 ns uncertainty | not negative | -3.014 ns (`lane_index[4]` to `u_select.final_index_q[2]`), 342 endpoints; tt +1.995, ff +2.922 ns | signoff-second |
| Hold in `func` | not negative | -0.224 ns at ss, -0.183 at tt, -0.085 at ff | signoff-second |
| `rst_n` bound from its 5.3 ns input delay at the registers' mean arrival | 10 ns | met in `func`; mean arrival 4.35 ns at ss; removal in `shift` -1.006 ns | signoff-second |
| Port registers' spread from the mean arrival | signoff's clocks check | met, 0.609 ns at most | signoff-second |
| Clock-pin slew at tt | 150 ps | 1,003.6 ps on detoured clock wires | signoff-second |
| Slew and capacitance | 0.75 ns (SDC), Liberty | 1,917 pins over at ss, worst 2.254 ns; 23 over capacitance | signoff-second |
| `shift` mode | met | setup +7.481 ns; hold -0.224 ns at ss | signoff-second |
| Cells (planned about 36,000, ceiling 72,000) | `QUEUE_DEPTH` nearest 36,000 | 50,938 synthesized at depth 24 (61,813 at 32); 65,275 placed | signoff-second, queue-depth |
| Utilization at the floorplan | 46% | 45.98%, core 4,021.32 x 1,340.96 um | `make outline` |
| Commands accepted per cycle | at least 1.0 | 1.000 | signoff-second (bench `test=workload,seed=1`) |
| Acceptance to `iss_valid`, empty scheduler | at most 5 cycles | 5 | signoff-second |
| Head update to re-ranked offer | at most `QUEUE_DEPTH`/4 + 5 = 11 | 11 | signoff-second |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-second, CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-second, CI |
| Structure, equivalence, gate simulation, crossings, grid, placement, macros, SDC, exceptions | pass | pass | signoff-second |
| Scan | 7 balanced `clk` chains, 1 `axi_clk` chain, shifting | 7 x 1,241 and 1 x 94 flops; 256 bits through each with no mismatch on the final netlist | pad-route |
| Global routing before detailed routing | no overflow | 5,207 (1,195 in trial pc) | pad-route |
| Detailed routing, antennas, DRC, LVS | clean | 19,324 router violations after nine rounds (20,680 by signoff's count), 1,449 antenna nets, 5,940 DRC results, 164 LVS shorts | signoff-second |
| Static IR drop per rail, fed at the met5 strap ends on the west and east edges | at most 3% | not measured: the power analysis stops on the open port nets' parasitics | signoff-second |

## What is closed and what is open

Closed in this revision: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`), the full RTL with all eight macros at `QUEUE_DEPTH` 24, frozen; the testbench (ten runs, all passing, 100% of lines and branches covered, mutants 29 of 30 and 19 of 20, all three in CI); both Murphi ordering models (`make model`); the Python reference model with 49 tests; the four-state reset check; the macro-pin reset check; the scan-shift check on the stitched netlist (in CI) and on the final one; the constraints for both modes; a flow from RTL to a routed database and GDS (`make final`) on the designed floorplan, with the outline computed at freeze; and full sign-off runs of both modes at all three corners, with every failure in `signoff/pending` (runs signoff-first and signoff-second).

Open, each with its figure in `signoff/pending` or in the run records:

- Detailed routing. After nine rounds the router left 19,324 violations, 39% round EM2 and EM3 and 35% at the mouth of the EM0/EM1 pair channel, where the placer fills the 80 um pair channels and the strips along the macros' pin faces (run pad-route). Blocking the narrow channels softly over their whole length took global-route overflow from 5,207 to 1,195 (trial pc); its detailed routing is the next step. Antennas, DRC, LVS, parasitics, power and IR follow the routing.
- Timing. Setup at ss misses by 3.01 ns and slew by up to 2.25 ns on detoured wires, and repair after routing (the `route_repair` stage) waits for a clean route. Hold misses by up to 0.22 ns, and shift-mode removal of `rst_n` by 1.01 ns.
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
| `make final` | The flow on to the clock tree, routing, repair on the routed database (only once the route is clean), fill, the final database, DEF, netlist and GDS |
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
