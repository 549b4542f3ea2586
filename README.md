# Miyazaki-MCS

Miyazaki-MCS is the media cache scheduler of an SMR drive controller SoC, built as one hard block (level `mcs`) on sky130hd (sky130_fd_sc_hd) at 75 MHz. It takes host reads and writes and firmware destage moves on a 96-bit command port, resolves each one against a two-way extent map of the media cache, holds up to `QUEUE_DEPTH` (24) candidates with a dependency matrix, prices them from the latest head position with four lanes that read a seek-profile table, and issues the cheapest eligible one on a 64-bit issue port. Firmware loads the tables and reads status over AXI4-Lite on its own clock. Eight SRAM macros hold the extent map (four 512x32), the band write pointers (two 512x32) and two copies of the seek profile (256x32).

![Routed block](runs/run5.png)

The picture is the final database of run run5 (`scripts/layout_png.py`): the extent-map row above, the band tables and seek copies below, the routed logic between them, and the met4 and met5 grid over all. No route crosses a macro. North is up.

## RTL freeze and outline

The RTL is frozen at commit b93baf3, the last commit that changed `rtl/`. The reports of runs first-route and signoff-first call for no RTL change: what they show lies in the clock tree, routing and repair, not in the logic. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

The outline was fixed at freeze and the floorplan takes it as figures (`core_size` in the setup file), so that no later netlist moves it. `make outline` shows how it was computed, by the specification's definition of utilization (synthesized cell area plus macro area over core area, before scan, taps and buffering), at 46% and 3:1:

| Item | Figure |
|---|---|
| Synthesized cells | 50,946 cells, 390,994 um2 |
| Macros | 6 x 683.10 x 416.54 um and 2 x 479.78 x 397.50 um, 2,088,656 um2 |
| Core | 4,021.32 x 1,340.96 um (5.3924 mm2), 45.98% |
| Die | 4,048.92 x 1,373.60 um (5.5616 mm2), margins of 13.8 and 16.32 um |

## Targets and results

Figures of the base revision come from run run5 (`runs/run5.rst`): `make final` on a new machine with an empty build folder, with `ROUTE_ALLOW_OVERFLOW=1`, from commit 6e52524 through detailed routing, and the full `signoff run` (signoff 1.6d, both modes at ss, tt and ff) of that route's final database in a scratch copy of `signoff/mcs.toml` whose files point at it (run trial5). The box repair that follows detailed routing made the route worse and was changed twice during the run; its last form keeps the routed database unchanged when the count does not fall. The base's verdict is SIGNOFF OPEN (19 checks passed, 10 open, all listed in `signoff/pending`; run trial5r, which recorded these figures in `runs/signoff.csv`). The flow has changed since (commit 4da8c05: the overflow reading of the incremental global routes, a second electrical repair there, and the box repair off), and that flow has not been run yet. The figures of `mcs_eco` are run4's, since the ECO was not rerun on run5. Neither revision is signed off, release 1.0 is not declared, and no `--release` run was made. Rows that name earlier runs were not rerun by run5.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 75 MHz: setup slack at ss_100C_1v60 in `func`, propagated clocks, 5% OCV, 0.40 ns uncertainty | not negative | -5.060 ns (`lane_index[2]` to `u_select.candidate_index[24]`, about 1.6 ns of it the lane clock branch's late arrival); -6.403 ns in `mcs_eco` (run4) | run5 |
| Hold, both modes | not negative | met at ss and ff; -0.004 ns at tt on one endpoint (`entry_located[1]` to `u_lane1.prefetch_ok_q`) | run5 |
| `rst_n` recovery in `func` (10 ns bound) | not negative | -2.316 ns, from shift-mode hold cells on the port net (fixed in the flow since, not yet rerun) | signoff-third |
| Removal in `shift` | not negative | -0.641 ns at ss on the four reset synchronizer flops | run5 |
| Port registers' spread from the mean arrival | 1.2 ns | 1.307 ns in `shift` at ss (`u_lane0.prefetch_ok_q`) | signoff-third |
| Clock-pin slew at tt | 150 ps | 1,535 ps (`entry_lba[23]/CLK`, 2,401 pins over; 404.0 ps in run3) | run5 |
| Slew and capacitance | 0.75 ns (SDC), Liberty | 1,035 pins over at ss (2,434 in run4), worst 5.35 ns at a setup-repair buffer; 8 over capacitance | run5 |
| Die area | 5,550,000 to 5,573,000 um2 | 5,561,600 um2 | signoff-third |
| Cells (planned about 36,000, ceiling 72,000) | `QUEUE_DEPTH` nearest 36,000 | 50,938 synthesized at depth 24 (61,813 at 32) | signoff-third, queue-depth |
| Commands accepted per cycle | at least 1.0 | 1.000 | signoff-third (bench `test=workload,seed=1`) |
| Acceptance to `iss_valid`, empty scheduler | at most 5 cycles | 5 | signoff-third |
| Head update to re-ranked offer | at most `QUEUE_DEPTH`/4 + 5 = 11 | 11 | signoff-third |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-third, CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-second, CI |
| Structure, equivalence, gate simulation, crossings, grid, placement, macros, corners, SDC, exceptions | pass | pass | signoff-third |
| Scan | 7 balanced `clk` chains, 1 `axi_clk` chain, shifting | 7 x 1,241 and 1 x 94 flops; 256 bits through each with no mismatch on the final netlist | run3 |
| Global routing before detailed routing | no overflow | 112 in 31 gcells after the tree, none inside a macro (1,623 in run3); the overflow left after repair is not counted (see run5) | run5 |
| Detailed routing, antennas, DRC, LVS | clean | 845 router violations after eleven rounds (639 in run4), 645 of them in one box at the EM0/EM1 pair-channel mouth; 1,550 antenna nets; 94 LVS shorts; no macro-edge fault | run5 |
| Static IR drop per rail, fed at the met5 strap ends on the west and east edges | at most 3% | not measured: the power analysis stops on the port nets' parasitics, whose coupling entries name nodes that the nets lack | run5 |

Revision `mcs_eco` (the write-pricing ECO, `eco/`) has its own configuration, `signoff/mcs_eco.toml`:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on the patched RTL, with the `write_pricing` run | pass | 11 of 11 runs; `write_pricing` fails on the base RTL with 62 errors | eco-bench |
| Coverage and mutants on the patched RTL | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 18 of 20 | eco-bench, CI |
| Instances added and moved | at most 150 and 300 | 73 and 0 | eco-trial |
| Equivalence with the patched RTL, structure, frozen ports, pins, outline, tree and placement | pass | pass | eco-trial |
| Routing of the change | clean | only the ECO's nets rerouted, every other wire held word for word (`make eco-held-wires` passes); 16 of 128 `dout` pins over 27.56 fF, worst 39.66 fF | run4, eco-held |

## What is closed and what is open

Closed: the specification (`doc/plan.rst` with the routing budget, `doc/interface.rst` with the write-pricing bit of `mcs_eco`, `doc/design_review.rst`), the full RTL with all eight macros at `QUEUE_DEPTH` 24, frozen; the testbench (ten runs, all passing, 100% of lines and branches, mutants in CI); the ECO patch and its bench (review item R9, run eco-bench, in CI); both Murphi ordering models (`make model`); the Python reference model; the four-state reset check; the macro-pin reset check; the scan-shift check on the stitched netlist (in CI) and on the final one; the constraints for both modes; the flow from RTL to a routed database and GDS on the frozen outline, with hold repair in both modes; the hand-off views (`make views`); and the integration guide (`doc/integration.rst`).

Open, each with its figure in `signoff/pending` and the run records:

- Routing. The routing budget (plan, section on the routing budget) shows the channels at most 27% used but the north and south bands 43% and 39% short of horizontal tracks at their worst cuts, so the firm derates that the router's violations support (met1 0.45, met2 0.35) leave 23,231 overflow (runs/closure-trials.rst). The flow routes globally at 0.15 and 0.10 with 15 rip-up rounds, which leaves 112 overflow in 31 gcells at three cuts and none inside a macro, and `make signoff` stops at any overflow (`ROUTE_ALLOW_OVERFLOW=1` lets a diagnostic run go on, as run4 and run5 did). Detailed routing then leaves 639 to 845 violations, three quarters of them at the mouth of the EM0/EM1 pair channel above BT0's east end, among the queue's `entry_lba` registers and comparators. Re-legalizing that box with padding and routing it again made it worse (run5), so the next attempt there is at placement.
- Timing. Repair on the global route now runs (run5: -3.903 to -2.011 ns, 1,099 to 161 slew pins). The routed setup miss of -5.060 ns starts at the lane registers, whose gated lane clock arrives about 1.6 ns after the select registers' (a delay cell of 0.706 ns and a tree buffer driving 0.573 pF on that branch); the tree stage balanced it on the placement estimate. The lane registers also sit east of SP1 with the select logic split across the seek copies; fencing them stopped the placer (GPL-0304). The repair on the routed database waits for a clean route. Shift-mode removal of the reset synchronizers misses by 0.641 ns, since the shift repair leaves the reset ports' nets alone, where hold cells once broke func recovery.
- The ECO was not rerun on run5's base, so R8 rests on run4 (16 dout pins over); on run5's repaired global route the base's dout nets read at most 23.0 fF with one load each. Views of `mcs_eco` and release 1.0 wait for a converged base.
- Known weaknesses: two of the band table's forwarding slots are not exercised by any test; the bench's settle window for an arrival into a busy queue covers depths up to 36 only; the ordering models leave out the items that `doc/plan.rst` lists; a reset between a move's two beats is specified but not sent by any bench run; two mutants survive in the base (a write-half bit of seek copy 1, now caught by the ECO bench, and the AXI read preference after `axi_rst_n`) and a band-table mutant survives in the ECO bench; the scan-shift check assumes that a lockup latch adds no cycle; the write-pricing run checks no offer within 23 cycles of a CONTROL write; the SPEF of every corner comes from the one nominal extraction rule set.
- Figures through the SRAMs rest on their typical-only Liberty views with a 10% derate and are estimates.

## Using the repository

You need the `signoff` command (the project's sign-off tool, installed on the build machine; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 GNU patch, and the sky130A PDK in `$PDK_ROOT`. The Murphi models also need `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make test` | The CI test command: testbench, mutants and coverage through `signoff` for both revisions, the reference-model tests, the four-state reset check, the macro-pin reset check, and the flow through global placement with its constraint, floorplan, early sign-off and scan-shift checks |
| `make bench` | `signoff run signoff/mcs.toml --only lock,design,bench,mutants,coverage` |
| `make model` | Both Murphi ordering models (outside CI) |
| `make model-test` | Unit tests of the Python reference model |
| `make xcheck` | Four-state Icarus simulation: no control output is unknown after reset |
| `make place` | Synthesis, floorplan, scan replacement, global placement, placement repair and detailed placement |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make final` | The flow on to the clock tree, global routing with repair on its estimate, detailed routing, the box repair (off by default, `box_repair` in `flow/mcs/route.tcl`), repair on the routed database (only once the route is clean), fill, the final database, DEF, netlist and GDS |
| `make signoff` | `make final`, then side by side: the scan-shift check and the full `signoff run signoff/mcs.toml` of the base, and `make eco-final`, its held-wire and scan-shift checks, the full `signoff run signoff/mcs_eco.toml` and `make eco-dout-load` (`SIGNOFF_FLAGS` adds `--release` or `--record`, `SIGNOFF_JOBS` sets each run's cores); it stops at any global-route overflow unless `ROUTE_ALLOW_OVERFLOW=1` is set |
| `make scan-shift` | Shifts a pattern through all eight chains of the final netlist (`scan-shift-placed` does so after global placement, `scan-shift-bad` on two broken chains) |
| `make outline` | Core and die outline at 46% and 3:1 from the synthesized area (the floorplan uses the frozen figures) |
| `make views` | Hand-off views of the final database: GDS, LEF abstract, Liberty at ss, tt and ff, netlist, SPEF and mode SDCs (`make views-check` reads them back) |
| `make eco-bench` | Applies the ECO patches to copies under `build/eco/src` and runs bench, mutants and coverage on them |
| `make eco-final` | Synthesizes the patched RTL and applies the ECO to the routed base database, routing only its nets with every other wire held (`eco-scan-shift` shifts its chains) |
| `make eco-held-wires` | Compares every base net that the ECO did not route with its base wires, word for word |
| `make eco-dout-load` | Loads of the seek copies' `dout` pins after the ECO, from the `mcs_eco` sign-off's ss extraction, against their 27.56 fF limit |
| `make eco-views` | The hand-off views of `mcs_eco` under `build/eco/views` (`eco-views-check` reads them back) |

`.ci/run` installs what is missing and calls `make test`. Build results go to `build/`, and a stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Murphi ordering models and the Python reference model |
| `tests/` | Reference-model tests, the four-state check, the scan-shift testbench and cell models, test inputs |
| `flow/` | Constraints by mode, the Tcl flow library and the block's setup and floorplan |
| `eco/` | The `mcs_eco` patches to the RTL, testbench and models, and their make targets |
| `scripts/` | Stage stamps, SRAM view copies, floorplan check, layout picture, scan-shift check, GDS stream-out, outline and IR feed points |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | The plan (specification), the interface, the design review |
| `runs/` | Run table, run records and report excerpts |
