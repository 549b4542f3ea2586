# Miyazaki-MCS

Miyazaki-MCS is the media cache scheduler of an SMR drive controller SoC, built as one hard block (level `mcs`) on sky130hd (sky130_fd_sc_hd) at 75 MHz. It takes host reads and writes and firmware destage moves on a 96-bit command port, resolves each one against a two-way extent map of the media cache, holds up to `QUEUE_DEPTH` (24) candidates with a dependency matrix, prices them from the latest head position with four lanes that read a seek-profile table, and issues the cheapest eligible one on a 64-bit issue port. Firmware loads the tables and reads status over AXI4-Lite on its own clock. Eight SRAM macros hold the extent map (four 512x32), the band write pointers (two 512x32) and two copies of the seek profile (256x32).

![Block after global routing](runs/first-route.png)

The picture is the database of run first-route after global routing, with the clock tree and repair cells placed (`scripts/layout_png.py`): the extent-map row above, the band tables and seek copies below, the logic between them, and the met4 and met5 grid over all. North is up.

## RTL freeze and outline

The RTL is frozen at commit b93baf3, the last commit that changed `rtl/`. The reports of run first-route call for no RTL change: what they show lies in the clock tree, routing and repair, not in the logic. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

`make outline` computes the outline from the synthesized netlist by the specification's definition of utilization (synthesized cell area plus macro area over core area, before scan, taps and buffering), at 46% and 3:1:

| Item | Figure |
|---|---|
| Synthesized cells | 50,946 cells, 390,994 um2 |
| Macros | 6 x 683.10 x 416.54 um and 2 x 479.78 x 397.50 um, 2,088,656 um2 |
| Core | 4,021.32 x 1,340.96 um (5.3924 mm2), 45.98% |
| Die | 4,048.92 x 1,373.60 um (5.5616 mm2), margins of 13.8 and 16.32 um |

## Targets and results

Figures come from the frozen RTL and the flow of commit d283ba2 (run first-route, with the trials of run spread-route), and from the bench and mutants in CI. Detailed routing does not converge yet: capped at four rounds it left 78,921 violations, so the final database and GDS exist but are not clean, and the full sign-off run has not been made. The block is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 75 MHz: setup slack at ss_100C_1v60 in `func`, propagated clocks, 5% OCV, 0.40 ns uncertainty | not negative | -0.882 ns after the tree stage's repair (placement parasitics), only on the `rst_n` bound; -1.862 ns on the global-route estimate | first-route |
| Hold at ff_n40C_1v95 | not negative | +0.050 ns after repair, -0.069 ns on the global-route estimate | first-route |
| `rst_n` bound from its 5.3 ns input delay at the registers' mean arrival | 10 ns | 10.88 ns after repair (needs a tree near 4.4 ns at ss, measured 4.97 ns) | first-route |
| Clock skew of the free `clk` registers | small against 13.333 ns | 1.588 ns at ss, 0.631 ns at ff; mean insertion 4.970 ns at ss | first-route |
| Cells (planned about 36,000, ceiling 72,000) | `QUEUE_DEPTH` nearest 36,000 | 50,946 synthesized at depth 24 (61,813 at 32) | first-route, queue-depth |
| Utilization at the floorplan | 46% | 45.98%, core 4,021.32 x 1,340.96 um | `make outline` |
| Commands accepted per cycle | at least 1.0 | 1.000 | bench `test=workload,seed=1` |
| Acceptance to `iss_valid`, empty scheduler | at most 5 cycles | 5 | bench `test=workload,seed=1` |
| Head update to re-ranked offer | at most `QUEUE_DEPTH`/4 + 5 = 11 | 11 | bench `test=workload,seed=1` |
| Coverage | 90% of lines and branches | 100% (890 of 890) and 100% (358 of 358) | CI, `make bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | CI, `make bench` |
| Scan | 7 balanced `clk` chains, 1 `axi_clk` chain, shifting | 7 x 1,241 and 1 x 94 flops; 256 bits through each with no mismatch, after global placement and on the final netlist | CI, first-route |
| Global routing before detailed routing | no overflow | 1,344 (from 49,536 in run first-tree) | first-route |
| Detailed routing, antennas, DRC, LVS | clean | 78,921 router violations after four rounds (148,221 after the first); antennas, DRC and LVS not run | first-route |
| Static IR drop per rail, fed at the met5 strap ends on the west and east edges | at most 3% | not run | |
| Crossings, equivalence, gate simulation, power, shift-mode timing | pass | not run | |

## What is closed and what is open

Closed in this revision: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`), the full RTL with all eight macros at `QUEUE_DEPTH` 24, frozen; the testbench (ten runs, all passing, 100% of lines and branches covered, mutants 29 of 30 and 19 of 20, all three in CI); both Murphi ordering models (`make model`); the Python reference model with 49 tests; the four-state reset check; the macro-pin reset check; the scan-shift check on the stitched netlist (in CI) and on the final one; the constraints for both modes; and a flow from RTL to a routed database and GDS (`make final`) on the designed floorplan, with the outline computed at freeze.

Open, each with its figure in `signoff/pending` or in the run records:

- Detailed routing. Global routing reaches an overflow of 1,344, and the detailed router, capped at four rounds, left 78,921 violations, so the routed database and GDS are not clean and no full sign-off run exists yet (run first-route). The next steps are to clear the logic round the seek copies and the lane channel as was done at the queue ends, and to run the router to convergence.
- Timing. The `rst_n` bound misses by 0.88 ns because the tree's mean insertion at ss is 4.97 ns, and the free registers spread over 1.59 ns. The south-edge issue outputs miss by up to 1.86 ns on the global-route estimate, and a few long repair wires exceed the slew limit there.
- Hold after routing, the `shift` mode, power and IR have not been measured on a routed database.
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
