# Miyazaki-MCS

Miyazaki-MCS is the media cache scheduler of an SMR drive controller SoC, built as one hard block (level `mcs`) on sky130hd (sky130_fd_sc_hd) at 75 MHz. It takes host reads and writes and firmware destage moves on a 96-bit command port, resolves each one against a two-way extent map of the media cache, holds up to `QUEUE_DEPTH` (24) candidates with a dependency matrix, prices them from the latest head position with four lanes that read a seek-profile table, and issues the cheapest eligible one on a 64-bit issue port. Firmware loads the tables and reads status over AXI4-Lite on its own clock. Eight SRAM macros hold the extent map (four 512x32), the band write pointers (two 512x32) and two copies of the seek profile (256x32).

![Routed block](runs/run25.png)

The picture is the final database of run run25 (`scripts/layout_png.py`): met2 in blue, met3 in red, met4 in green, the macros hatched grey, with rails, straps, met1 and cell outlines left out so that the routing's density shows. The extent-map row is above (EM0 to EM3 from the west), the band tables at the west and east ends below, the seek copies between them, and the routed logic in the bands and channels. No route crosses a macro. North is up. Run20's picture is `runs/run20.png`, and `runs/run20-mouth.png` draws the mouth of the EM0/EM1 pair channel (x 560 to 960 um, y 450 to 900 um). Run24's picture is `runs/run24.png`, run23's `runs/run23.png`, and run22's, before any hold delay cell, `runs/run22.png`. Earlier pictures, with every layer drawn: run16's `runs/run16.png`, run15's `runs/run15.png`, run8's `runs/run8.png`, release 1.0's (run6) `runs/run6.png`.

## RTL freeze and outline

The RTL was frozen at commit b93baf3. One change has followed it, from a failing test: commit 55f633c loads the lone-entry offer only while its entry is still the only offerable one, since after a head update a dearer entry could otherwise be offered inside the re-rank; run run22 is the first build with it, and every build before run22 has the RTL of b93baf3. The reports of runs first-route and signoff-first call for no RTL change: what they show lies in the clock tree, routing and repair, not in the logic. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

The outline was fixed at freeze and the floorplan takes it as figures (`core_size` in the setup file), so that no later netlist moves it. `make outline` shows how it was computed, by the specification's definition of utilization (synthesized cell area plus macro area over core area, before scan, taps and buffering), at 46% and 3:1:

| Item | Figure |
|---|---|
| Synthesized cells | 50,946 cells, 390,994 um2 |
| Macros | 6 x 683.10 x 416.54 um and 2 x 479.78 x 397.50 um, 2,088,656 um2 |
| Core | 4,021.32 x 1,340.96 um (5.3924 mm2), 45.98% |
| Die | 4,048.92 x 1,373.60 um (5.5616 mm2), margins of 13.8 and 16.32 um |

## Release 1.0 and its targets

Release 1.0 is commit d631406, on whose flow and configuration the release runs ran (the commits after it up to the release record add records and documents only): the build of run run6 (`runs/run6.rst`) with the route repair stage's fix, made by `ROUTE_ALLOW_OVERFLOW=1 make signoff SIGNOFF_FLAGS=--record` on the build folder of run6 (the tree stage on from run6, placement from run5), then `signoff run signoff/mcs.toml --release` and the same for `signoff/mcs_eco.toml` (`runs/release-1.0.rst`). **Neither revision is signed off.** The base's sign-off is SIGNOFF OPEN with 22 checks passed and seven open (routing, antenna, DRC, LVS, slack, clocks, electrical), each on `signoff/pending`; its `--release` run is SIGNOFF FAIL on the same seven. The `mcs_eco` record run was killed by the machine's memory limit while four sign-off runs ran at once, so its figures below come from its `--release` run. A clean `make signoff` stops at the global route's overflow unless `ROUTE_ALLOW_OVERFLOW=1` is set. Commits after the release: bcd0450 builds the views' abstract last; 1ea79d2 blocks met5 in the west and east margins at global routing and b098fcf takes those blockages off the abstract (run run8, below). The pending list now carries run24's figures and those of the ECO on its base, with earlier runs' after them; the release's own are in `runs/release-1.0.rst`.

| Target | Limit | Measured (release 1.0, base) |
|---|---|---|
| Core clock 75 MHz: setup slack at ss_100C_1v60 in `func`, propagated clocks, 5% OCV, 0.40 ns uncertainty | not negative | -4.545 ns (`lane_index[2]` to `u_select.candidate_index[22]`, 340 endpoints); the lane-to-select data path is about 14.5 ns at ss; +1.83 ns at tt, +2.81 ns at ff |
| Hold, both modes, every corner | not negative | met: +0.005 ns at tt, +0.007 ns at ff, +0.110 ns at ss |
| `rst_n` recovery in `func` (10 ns bound from the port) | not negative | -0.088 ns into `u_core_reset.stage2_q` |
| Removal in `shift` | not negative | met; the reset synchronizers' own flops are out of shift timing by a proven false path (`runs/reset-removal.rst`) |
| Port registers' spread from the mean arrival | 0.5 ns func, 1.2 ns shift | 0.544 ns and 1.733 ns |
| Clock-pin slew at tt | 150 ps | 825 ps (`entry_lba[555]/CLK`, 1,644 pins over; 1,535 ps in run5) |
| Slew and capacitance | 0.75 ns (SDC), Liberty | 851 pins over at ss (worst 2.672 ns), 11 over capacitance |
| Parasitics | complete | complete at ss, tt and ff (96 nets short in run5, `runs/port-names.rst`) |
| Power on the workload | reported | 118.73 mW (74.80 mW of it the macros' assumed figures) |
| Static IR drop per rail, fed at the met5 strap ends | at most 3% | 0.534% (9.62 mV) |
| Die area | 5,550,000 to 5,573,000 um2 | 5,561,597 um2 |
| Cells (planned about 36,000; sign-off allows 1.5 times it, 54,000) | `QUEUE_DEPTH` nearest 36,000 | 50,938 synthesized at depth 24; 67,193 placed; cell area 771,346 um2, 54.0% of the core with the macros |
| Commands accepted per cycle; acceptance to `iss_valid`; re-rank | 1.0; 5; 11 cycles | 1.000; 5; 11 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 |
| Structure, equivalence, gate simulation, crossings, grid, placement, macros, corners, SDC, exceptions, constrained, goals | pass | pass |
| Scan | 8 chains shifting | 7 x 1,241 and 1 x 94 flops, 2,048 bits with no mismatch (`make scan-shift`) |
| Global routing before detailed routing | no overflow | 144 in 32 gcells, none inside a macro |
| Detailed routing, antennas, DRC, LVS | clean | 908 router violations after eleven rounds (838 by sign-off), 710 at the EM0/EM1 pair-channel mouth; 1,608 antenna nets; 175 DRC results; 81 LVS shorts |
| Hand-off views | build | netlist, SPEF, Liberty at three corners and mode SDCs build and read back (`check_timing_model` passes); the abstract is refused, since a met5 jog of the router crosses the VDD strap row in the west margin |

Revision `mcs_eco` (the write-pricing ECO, `eco/`) is built on the same routed base by `make eco-final`:

| Target | Limit | Measured |
|---|---|---|
| Bench on the patched RTL, with the `write_pricing` run (R9) | pass | 15 of 15 items; coverage 100% |
| Instances added and moved | at most 150 and 300 | 127 (80 cells and 47 diodes) and 0 |
| Equivalence with the patched RTL, frozen ports, pins, outline, tree and placement, structure, crossings | pass | pass |
| Held wires | every unrouted base net keeps its wires | pass (485 base nets routed by the ECO, `make eco-held-wires`) |
| Scan | the lengthened chain shifts | 8,782 flops, 2,054 bits with no mismatch (`make eco-scan-shift`) |
| Seek copies' `dout` loads (R8) | 27.56 fF | 15 of 128 pins over, worst 37.89 fF (`make eco-dout-load`) |
| Sign-off (`--release`) | SIGNOFF PASS | SIGNOFF FAIL with 23 checks passed: setup -4.682 ns, hold +0.009 ns, power 118.97 mW, IR 0.537%, 909 router violations, 186 DRC results, 114 LVS shorts (33 more than the base, on the ECO's rerouted nets), 921 slew pins; the base's open items stand in this revision too (`runs/release-1.0.rst`) |

## Latest build: run25, with its ECO (not adopted)

Run run25 (`runs/run25.rst`) is the build of main's flow from synthesis on a new machine: the antenna repair on the global routes (commit 42ac29f) up to the detailed route, then the flow of commit 9a4e660 from the route-box stage on (its further routing call without diodes ahead of it, then the new clean stage), made by `FLOW_CPUS=0-12 make final`, `make signoff-base SIGNOFF_FLAGS=--record` and `make signoff-eco SIGNOFF_FLAGS=--record` at commit caf1cc2 (the ECO's twelve legalizations off the clock wires). The route-box stage's further call took the detailed route from 152 router violations to 9; the clean stage's held routes of their nets left 11 each time, so it kept its input; the hold stage put 23 delay cells on. **Neither revision is signed off.** The base's sign-off is SIGNOFF FAIL with 22 checks passed, the failure being the pending DRC row, which then named both revisions while the base's DRC is clean; that row now names `mcs_eco` alone, and the base was not signed off again after the change. `mcs_eco`'s sign-off is SIGNOFF OPEN with 23 checks passed; open: routing, antenna, DRC, LVS, slack, clocks, electrical.

| Target | Limit | run24 | `mcs_eco` on run24 | run25 | `mcs_eco` on run25 |
|---|---|---|---|---|---|
| Router violations (sign-off) | none | 77 | 166 | 10 (8 met1, 2 met2 shorts) | 292 (248 met1 and met2 shorts, 15 met4 shorts, 28 spacing, 1 cut; four with VDD) |
| DRC results, LVS shorts | none | 6, 17 | 18, 46 | 0, 7 | 23 (6 m1.2, 10 m2.2, 3 m2.7, 1 m3.2, 3 m4.2), 80 |
| Antenna nets (sign-off); failing gates in the GDS check | none | 1,297; not measured | 1,270; not measured | 543; 1,784, each also over by `check_antennas` | 540; 1,764, each also over by `check_antennas` |
| Setup at ss, `func` | not negative | -0.430 ns (reset bypass bound); register paths -0.179 ns | -0.443 ns (reset bypass bound); register paths -0.218 ns | -0.449 ns (reset bypass bound, its reference register `entry_home[793]` clocked at 4.897 ns); register paths -0.266 ns (`candidate_kind[15]` to `offer_index[0]`) | -0.492 ns (`u_select.transfer_q` to `u_lane0.prefetch_target_q[7]`, +0.130 ns in the base, through two base nets that the ECO routed again: `net13421` now 408.8 fF, `net1527` 297.0 fF with 1.29 ns of delay; 38 endpoints, 7.446 ns in all); reset bypass -0.446 ns; register paths into `offer_index[0]` -0.347 ns |
| Hold, every corner and mode | not negative | met (+0.036 ns at ff) | met (+0.035 ns at ff) | met: +0.023 ns at ff, +0.031 ns at tt, +0.044 ns at ss | met: +0.023 ns at ff, +0.023 ns at tt, +0.026 ns at ss |
| `rst_n` removal in `shift` | not negative | -0.091 ns at ss | -0.089 ns at ss | -0.032 ns at ss (5 endpoints; -0.005 ns at tt) | -0.029 ns at ss (5 endpoints; -0.003 ns at tt) |
| Clock-pin slew at tt | 150 ps | 302 ps (1,655 pins over) | 302 ps (1,650 pins over) | 304 ps (1,744 pins over) | 304 ps (1,741 pins over) |
| Port-register spread, func | 0.5 ns | 0.622 ns | 0.626 ns | 0.614 ns | 0.621 ns |
| Slew / capacitance pins at ss | none | 58 / 1 | 69 / 0 | 510 / 2 (worst `u_copy0` `wmask0[3]` 1.698 ns, then a diode's pin, `ANTENNA_2219/DIODE`, 1.647 ns) | 580 / 1 (worst `wire5715/A` 2.004 ns) |
| Power | reported | 117.71 mW | 118.04 mW | 117.77 mW | 118.20 mW |
| ECO instances added, moved | 150, 300 | | 108, 0 | | 119 by sign-off's count (42 diodes besides), 0 |
| Seek copies' `dout` loads (R8) | 27.56 fF | | worst 25.94 fF | | none over (worst 25.70 fF at `u_copy1` `dout1[14]`) |

The base's route is the cleanest this block has had, with 543 antenna nets against 1,297, and the GDS check finds no failure on it that `check_antennas` does not also rate. Four base figures are worse than run24's, each traced to the global-route stage's antenna repair or to the clock tree's arrival, and none repaired in this build (a repair needs the global-route stage again and the five hours of detailed routing after it): 510 slew pins against 58, since the stage puts its 4,334 diodes on after its electrical repair; 1,744 clock pins over 150 ps against 1,655, with 80 of those diodes on 66 of the nets that feed clock pins; register paths at -0.266 ns against -0.179 ns, the launch register clocked 1.15 ns after the capture register; and the reset bypass bound at -0.449 ns against -0.430 ns, its reference register clocked 18 ps later. Shift-mode removal improved from -0.091 to -0.032 ns. In `mcs_eco` the ECO's own cells end with slack (+0.182 ns at its worst cell by the flow's reading, where run24's ended at -0.129 ns), six diodes that still met clock wires after twelve legalizations were removed, and the shift-mode removal is better than run23's; but one `dout` buffer (`eco_dout_buffer_dout_32`) still stood on a gated clock net after twelve legalizations, so that net was routed again, and the held routes on this denser base left 204, 113, 89, 34 and 226 router violations on the nets of its successive routes (86 on its first route in run24). Sign-off reads 292 router violations, 23 DRC results and 80 LVS shorts, one of them to VDD, and the base nets that the ECO freed and routed again came out long, so a base path through two of them is its worst setup path. Run25 is therefore recorded and not adopted: against the figures that the write-pricing revision must keep (run23's), `mcs_eco`'s setup, router violations, DRC results and LVS shorts are worse, and so are four base figures against run24's. The adopted build stays run24, below. What run25 shows for the next build: the global-route antenna repair takes the nets over the ratio from 1,297 to 543 and the further routing call then reaches 9 router violations, but the diodes must go in before that stage's electrical repair and off the clock nets, and the ECO's held routes are next to try the widen rounds that the hold stage uses (its three routes here left 23, 16 and 6 violations).

### After run25: the ECO's clean-up route, and two repair trials (`runs/run26.rst`)

The ECO now ends its held routes with a clean-up route (commits 4f137d8 and 33983ae): the nets that the violations standing on its routes cite are routed again with every other net held, with two widen rounds, and the result is kept only if it leaves fewer. `make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` at commit 33983ae (`ECO_THREADS` 8) was started on run25's base and did not finish: its machine was replaced mid-run and the build folder went with it, so no figure of the clean-up route on the full ECO is on record. A scratch run of the clean-up alone on run25's ECO database (3 threads) took the 447 violations standing on 409 nets to 255, 178 and 70 in its three routes and kept the last.

Two repairs of run25's base were tried and left out of the flow (`runs/run26.rst`). Repair on the routed database, with 9 router violations standing (`flow/trials/route_repair_held.tcl`): routed by the full router it stood at 2,819 violations after nine rounds, 1,329 of them in one tile at the EM0/EM1 mouth; with the spread boxes held from the repair and the changed nets routed held, it left 259, and its extraction read setup -0.540 ns and 510 slew pins (register paths from -0.448 to -0.150 ns). The antenna repair ahead of the global-route stage's electrical repair (`flow/trials/route_global_antenna_first.tcl`): the resizer stopped with `EST-0104` after `repair_antennas` in the same session, in all three forms tried. So the four base figures of run25 that are worse than run24's stand, and the base's targets above remain open.

### Run27: the global route in three sessions, diodes ahead of the repairs (`runs/run27.rst`, up to the global route)

Main's flow now lays the global route in three sessions (commits 5f74038, 56df8d6 and 1330c45): a diode stage (`route_diodes`) repairs antennas on the first global route ahead of any repair and takes the diodes on the clock trees' nets off; the global-route stage (`route_global`) routes again and repairs with the diodes in place, and sizes the `rst_n` port buffer and bypass mux; an antenna stage (`route_antennas`) repairs the antennas of the nets that the repairs changed. That is the change run25's record named for its four base figures that are worse than run24's. Run27 built it from synthesis on a new machine and reached the global route in this session; the detailed route did not finish, so none of the figures above is measured on it, and neither revision was signed off. Its estimate at the end of the global route reads setup -2.489 ns (total -352.5 ns), 212 slew pins and hold +0.017 ns, with 7,735 diodes, against run25's -0.862 ns (total -17.9 ns) with 4,334: the diode stage's jumpers do not survive the next session's global route, so its diodes stay while the repaired netlist needs 2,568 more. Until that cost is read net by net, run25's order stays the better start for timing, and main's flow at commit 1330c45 is not the flow of any adopted figure.

## Adopted build: run24, with its ECO

Run run24 (`runs/run24.rst`) is run23's build carried on from the route repair stage by the flow of commit e4d3077 (the base) and 7b27eb6 (the ECO; the commits between them leave the base's stages as they were). The hold stage (`route_hold`) now places its delay cells where they free the fewest held wires and none of a clock tree's, and its widen rounds keep clock nets held (`flow/lib/held_route.tcl`); the ECO keeps its cells off the clock trees' wires, measures the seek copies' `dout` nets with the kit's maximum extraction rules (as sign-off's ss corner does), and after its first route extracts the route and sizes each of its cells whose output misses setup or carries an edge over 0.675 ns to the smallest larger size that clears both (`flow/lib/eco.tcl`). Run23 (`runs/run23.rst`) was run22's build (`runs/run22.rst`, the build of main's flow from synthesis at commit 65c335f) with the first hold stage (commit 3f8c1dd). Run24 was made by `ROUTE_ALLOW_OVERFLOW=1 make final` on 8 threads on run23's build folder, then `make signoff-base SIGNOFF_FLAGS=--record`, and `make signoff-eco SIGNOFF_FLAGS=--record` at commit 7b27eb6. **Neither revision is signed off**: the base is SIGNOFF OPEN with 22 checks passed, `mcs_eco` SIGNOFF OPEN with 22 (its lock check was not applicable in the second checkout that built it, and passes in the main one), each with the same seven items open.

| Target | Limit | run23 | `mcs_eco` on run23 | run24 | `mcs_eco` on run24 |
|---|---|---|---|---|---|
| Router violations (sign-off) | none | 77 (41 at the south end of the EM0/EM1 mouth, 36 at the east end of EM1's north face) | 154 (its first route left 93 on its own nets) | 77, the same places | 166 (its first route left 86 on its own nets) |
| DRC results, LVS shorts | none | 6, 17 | 13, 43 | 6, 17 | 18, 46 |
| Antenna nets | none | 1,296 | 1,278 | 1,297 | 1,270 |
| Setup at ss, `func` | not negative | -0.430 ns (`rst_n` to the reset bypass mux, 10 endpoints); register paths -0.173 ns (`candidate_kind[15]` to `offer_index[0]`) | -0.920 ns (`u_copy0` `dout0[8]` through `eco_seek_mux_0_8` to `u_lane0.seek_q[8]`, 27 endpoints); register paths -0.280 ns | -0.430 ns (the same bypass bound); register paths -0.179 ns (the same path) | -0.443 ns (`rst_n` to the reset bypass mux, 14 endpoints: the bound's reference register is clocked 13 ps later); register paths -0.218 ns (`u_select.transfer_q` to `u_lane3.prefetch_ok_q`); `u_lane0.seek_q[8]` -0.133 ns |
| Hold, every corner and mode | not negative | met: +0.036 ns at ff, +0.054 ns at tt, +0.187 ns at ss | met: +0.029 ns at ff, +0.044 ns at tt, +0.168 ns at ss | met: +0.036 ns at ff, +0.055 ns at tt, +0.187 ns at ss | met: +0.035 ns at ff, +0.055 ns at tt, +0.182 ns at ss |
| `rst_n` removal in `shift` | not negative | -0.091 ns at ss (6 registers of the issue unit) | -0.085 ns at ss | -0.091 ns at ss (the same registers) | -0.089 ns at ss |
| Clock-pin slew at tt | 150 ps | 302 ps (1,661 pins over) | 302 ps (1,651 pins over) | 302 ps (1,655 pins over) | 302 ps (1,650 pins over) |
| Port-register spread, func / shift | 0.5 / 1.2 ns | 0.622 / 0.802 ns | 0.628 / 0.812 ns | 0.622 / 0.802 ns | 0.626 / 0.802 ns |
| Slew / capacitance pins at ss | none | 58 / 1 (worst slew `u_seek_table.u_copy0.u_macro/addr0[4]`, 1.261 ns; `u_copy0` `dout0[4]` at 27.62 fF) | 87 / 1 (worst slew `wire8877/A`, 1.570 ns, on the output net of the ECO's select `eco_seek_mux_0_2`, whose `X` is the pin over capacitance at 191.9 fF) | 58 / 1 (the same pins) | 69 / 0 (worst slew `u_seek_table.u_copy0.u_macro/addr0[4]`, 1.253 ns; no pin over capacitance) |
| Power, IR drop | reported, 3% | 117.71 mW, 0.530% | 118.05 mW, 0.533% | 117.71 mW, 0.530% | 118.04 mW, 0.533% |
| ECO instances added, moved | 150, 300 | | 110 by sign-off's count, 0 | | 108 by sign-off's count, 0 |
| Seek copies' `dout` loads (R8) | 27.56 fF | | none over (worst 24.68 fF at `u_copy1` `dout0[10]`) | | none over (worst 25.94 fF at `u_copy0` `dout1[28]`) |

The hold stage's two delay cells now free no clock net: `hold_delay_1` frees no held net at all, `hold_delay_0` two signal nets, and the stage routed 13 nets with one router violation left on them by the router's own count (none in sign-off's router check). The base's clock pins over 150 ps are back to run22's 1,655 with hold met everywhere. Two base figures are worse than run23's: 1,297 antenna nets (run22's count; run23's re-route of the clock leaf `net12245` had taken that net under the ratio while putting its sinks over 150 ps) and the register paths by 5.5 ps (run23's re-routed `clknet_leaf_301_clk_regs` delayed the capture by 1.9 ps, and `net11425`, freed by the widen rounds, now runs beside the path's `nor2_8` output). In `mcs_eco` the lane-0 selects that the route gave long outputs were sized after the first route (five to mux2_8, one to mux2_4, and `eco_pricing_lane_drive` to buf_12), so `u_lane0.seek_q[8]` is at -0.133 ns (-0.920 ns on run23's base), there is no capacitance miss and 18 fewer slew pins, and R8 holds on the kit's extraction (worst 25.94 fF). But its worst setup is -0.443 ns, 6 ps past the -0.437 ns of the ECO on run22's base: the reset bypass bound, whose input delay counts from the latest-clocked reference register, which in this ECO is `entry_home[24]` at 4.892 ns (the base's `entry_length[95]` at 4.879 ns). Its router violations (166 against 154), DRC results (18 against 13), LVS shorts (46 against 43) and shift-mode removal (-0.089 against -0.085 ns) are also worse than on run23's base: the ECO's held routes left 28 to 81 router violations in each round, and its `dout` buffers and diodes stood on clock wires in eight places, where those clock nets were routed again (`runs/run24.rst`).

## Previous build: run21, with its ECO (RTL of commit b93baf3)

Run run21 (`runs/run21.rst`) is the build of main's flow as of the merge of branch `route-more` (commit 67968d1; the flow files are main's at the commit of this record): run20's build (`runs/run20.rst`, branches `mouth-derate` and `mouth-thin`, commits 3c8701a, f3cd42c and 40d255c) with the route-box stage changed to call the router once more on the routed database and keep the best database it has seen. Run20's flow is run16's with two changes. The reset ports' nets are kept from the tree stage's repair (`flow/lib/reset_nets.tcl`), where in run16 a buf_2 on `rst_n`'s net left its func recovery 0.074 ns short; and global placement holds the mouth of the EM0/EM1 pair channel (x 660 to 860 um, y 579 to 786 um) to 20% of the placement density (`flow/mcs/place.tcl`), where 767 of run16's 1,052 router violations lay among cells at 31% of the box's area. Run21's build folder took run20's up to the detailed route. It was made by `ROUTE_ALLOW_OVERFLOW=1 make final` on 12 threads, `make signoff-base SIGNOFF_FLAGS=--record` and `make signoff-eco SIGNOFF_FLAGS=--record`. **Neither revision is signed off**: the base is SIGNOFF OPEN with 22 checks passed, `mcs_eco` with 23, each with the same seven items open.

| Target | Limit | run16 | run20 | `mcs_eco` on run20 | run21 | `mcs_eco` on run21 |
|---|---|---|---|---| --- | --- |
| Router violations (sign-off) | none | 996 | 180 | 369 | 84 | 402 |
| DRC results, LVS shorts | none | 188, 95 | 34, 33 | 45, 92 | 10, 12 | 31, 78 |
| Antenna nets | none | 1,494 | 1,421 | 1,411 | 1,421 | 1,423 |
| Setup at ss, `func` | not negative | -2.053 ns (87 endpoints) | -2.613 ns (`candidate_kind[39]` to `u_select.candidate_index[22]`, 79 endpoints) | -3.568 ns (144 endpoints) | -2.613 ns (as run20) | -3.577 ns (137 endpoints) |
| Hold in `func`, every corner | not negative | +0.049 ns | +0.023 ns (ff) | +0.022 ns (ff) | +0.023 ns (ff) | +0.022 ns (ff) |
| `rst_n` recovery in `func` | not negative | -0.074 ns | met | met | met | met |
| `rst_n` removal in `shift` | not negative | met | -0.304 ns at ss (6 registers of the issue unit) | -0.299 ns at ss | -0.304 ns at ss | -0.300 ns at ss |
| Clock-pin slew at tt | 150 ps | 742 ps (1,580 pins over) | 1,098 ps (1,802 pins over) | 1,098 ps (1,812 pins over) | 1,098 ps (1,802 pins over) | 1,098 ps (1,813 pins over) |
| Port-register spread, func / shift | 0.5 / 1.2 ns | met / 1.922 ns | 0.622 / 2.688 ns | 0.626 / 2.686 ns | 0.622 / 2.688 ns | 0.625 / 2.683 ns |
| Slew / capacitance pins at ss | none | 130 / 1 | 163 / 1 (the `axi_clk` root's repeater, 683 fF) | 272 / 7 (worst `eco_lane_select_0/X`, 503.1 fF) | 165 / 1 (as run20) | 279 / 7 (worst `entry_rank[80]/Q`, 783.7 fF) |
| Power, IR drop | reported, 3% | 118.96 mW, 0.536% | 117.23 mW, 0.526% | 117.59 mW, 0.529% | 117.23 mW, 0.526% | 117.60 mW, 0.529% |
| ECO instances added, moved | 150, 300 | 117, 0 (run17) | | 118, 0 |  | 124, 0 |
| Seek copies' `dout` loads (R8) | 27.56 fF | none over (run17) | | 3 pins over (33.61 fF) |  | 1 pin over (30.44 fF) |

The box took the router from 1,052 violations after its eleven rounds to 192 (57 left at the mouth), and with them sign-off's DRC results and LVS shorts; every round of the router was below run16's. It cost timing: setup is 0.56 ns worse on its worst path (with fewer endpoints and less in all), six issue-unit registers miss the shift-mode removal of `rst_n` (the reset reaches them through its buffer, the test-mode select and one hold buffer in 0.88 ns while their clock comes late through a loaded register branch, and no shift-mode repair runs after routing), and the `axi_clk` root's repeater drives a detoured net of 683 fF in the north band. Run run19 (`runs/run19.rst`, the reset change alone, on run16's placement) met the `rst_n` recovery but routed no better than run16 (1,352 violations, 1,126 at the mouth). The ECO on run20's base (`runs/run20.rst`) stays within its budget (118 instances added, none moved, every other wire held), but its route left 202 router violations on its nets and laid some long: setup falls to -3.568 ns, 272 pins over slew, and three seek-copy `dout` pins over 27.56 fF (33.61 fF), so R8, which held on run16's base (run17), does not hold on this one. Run21's further routing call took the router from run20's 192 violations to 90 (sign-off 84), DRC from 34 to 10 results and LVS from 33 to 12 shorts, with timing unchanged; a second call from there went back to 178, so the stage makes one. The ECO on run21's base (`runs/run21.rst`) fares as on run20's: 124 instances added, none moved, every other wire held, but its route left 350 router violations on its nets; setup -3.577 ns, 402 router violations, and one seek-copy `dout` pin over 27.56 fF (30.44 fF at `u_copy1` `dout0[10]`), so R8 does not hold on the latest base either.

## Previous build: run16, with the ECO of run17

Run run16 (`runs/run16.rst`) is the build of main's flow as of the merges of branches `cap-scale` and `eco-derate` (commits 0cdecd0 and 398dd76, main's flow up to commit 824bbec): run15's flow with the layer capacitances of the global-route estimate scaled by 1.25, the ratio of sign-off's ss extraction to routed length times the kit's values over run8's signal nets (`scripts/cap_fit.py`). Its placement and tree are run8's and run15's. It was made by `ROUTE_ALLOW_OVERFLOW=1 make route_global`, `ROUTE_ALLOW_OVERFLOW=1 make final` on 12 threads and `make signoff-base SIGNOFF_FLAGS=--record`. Run run17 (`runs/run17.rst`) is `make signoff-eco SIGNOFF_FLAGS=--record` on run16's base with the ECO's nets routed without the base's layer derates. **Neither revision is signed off**: the base is SIGNOFF OPEN with 22 checks passed, `mcs_eco` with 23, each with the same seven items open.

| Target | Limit | Release 1.0 (run6) | run8 | run15 | run16 | `mcs_eco` (run17) |
|---|---|---|---|---|---|---|
| Setup at ss, `func` | not negative | -4.545 ns | -3.243 ns | -2.282 ns | -2.053 ns (`lane_index[2]` to `u_select.candidate_index[22]`, 87 endpoints) | -2.153 ns |
| Setup on the global route after repair | | -2.259 ns | -1.252 ns | -0.500 ns | -1.785 ns (scaled estimate) | |
| Hold, every corner and mode | not negative | +0.005 ns | +0.035 ns | +0.039 ns | +0.049 ns | +0.050 ns |
| `rst_n` recovery in `func` | not negative | -0.088 ns | -0.075 ns | -0.080 ns | -0.074 ns | -0.076 ns |
| Clock-pin slew at tt | 150 ps | 825 ps | 716 ps | 724 ps | 742 ps (1,580 pins over) | 742 ps |
| Port-register spread, func / shift | 0.5 / 1.2 ns | 0.544 / 1.733 ns | 0.409 / 1.723 ns | met / 1.731 ns | met / 1.922 ns | met / 1.920 ns |
| Slew / capacitance pins at ss | none | 851 / 11 | 906 / 9 | 890 / 9 | 130 / 1 | 148 / 1 |
| Router violations (sign-off), antennas, DRC, LVS shorts | none | 838, 1,608, 175, 81 | 970, 1,582, 156, 104 | 755, 1,566, 143, 79 | 996, 1,494, 188, 95 | 1,124, 1,471, 198, 135 |
| Power, IR drop | reported, 3% | 118.73 mW, 0.534% | 118.67 mW, 0.534% | 118.75 mW, 0.534% | 118.96 mW, 0.536% | 119.21 mW, 0.538% |
| ECO instances added, moved | 150, 300 | 127, 0 | 118, 0 | | | 117, 0 |
| Seek copies' `dout` loads (R8) | 27.56 fF | 15 pins over | none over (run eco-r8c) | | | none over (26.57 fF) |

Run15 (`runs/run15.rst`, branch `skew-on-run8`) added useful skew on the select's registers after the setup repair on the global route, in up to three passes (`flow/lib/useful_skew.tcl`, 7 registers, 11 delay cells): 0.96 ns off the worst path at sign-off against run8, and 799 router violations against 1,022. Its routed figure was still 1.8 ns under its global route's: sign-off's extraction gives the worst path's nets 26 to 56% more capacitance than the global-route estimate, and a quarter more over all signal nets of 100 um or more. With the estimate scaled, run16's repair on the global route saw 3,721 slew violations and -4.858 ns before repair, and sign-off's slew misses fell from 890 to 130 and the setup misses from 425 endpoints to 87; the router ended higher (996 against 755), again mostly at the EM0/EM1 pair-channel mouth. Useful skew put one select register 1.9 ns after the mean clock arrival, past the shift-mode port spread. The ECO on run15's base routed a base net that it freed from 705 to 4,278 um and fell to -5.014 ns; without the base's layer derates (run17) the ECO's detours on run16's base are fewer and shorter and R8 holds.

Run run18 (`runs/run18.rst`, branch `skew-cap`, commit f8fa9c6, not adopted) kept the tree stage's repair off the reset ports' nets, which in run16 put a buf_2 between `rst_n`'s input buffer and its synchronizer (0.206 ns, against 0.074 ns missing), and held useful skew within 0.95 ns of the mean clock arrival. Its sign-off met the `rst_n` recovery (+0.063 ns) and cut the shift-mode spread to 1.472 ns, but setup fell to -2.982 ns, the func port spread to 0.535 ns and the clock-pin slew to 1,158 ps, so run16 stayed the latest build; the reset change was wanted alone (runs run19 and run20 carry it), the skew cap as built was not.

## Previous build: run8

Run run8 (`runs/run8.rst`) is the build of commit a927a2f (flow) with b098fcf (views), from run6's tree database on: global routing with met5 blocked outside the strap ends, and the cells of the three boxes where run6's router had failed spread with three sites of padding first. It was made by `ROUTE_ALLOW_OVERFLOW=1 make final`, `make signoff SIGNOFF_FLAGS=--record`, `make views eco-views` and both views checks. Both revisions are SIGNOFF OPEN on the same seven items as release 1.0 (22 checks passed for the base, 23 for `mcs_eco`); no `--release` run was made of this build. Its figures are in the table above; for `mcs_eco` and the views:

| Target | Limit | Release 1.0 (run6) | run8 |
|---|---|---|---|
| Setup at ss, `mcs_eco` | not negative | -4.682 ns | -3.758 ns |
| Abstract of both revisions | builds | refused | accepted (`check_abstract.tcl` passes) |
| ECO instances added, moved | 150, 300 | 127, 0 | 118 (88 cells, 30 diodes), 0 |
| Seek copies' `dout` loads (R8) | 27.56 fF | 15 pins over, 37.89 fF | 7 over, 38.38 fF; none over (worst 24.90 fF) with the ECO of commit 5272f41 (run eco-r8c) |

Commit 4354966 (the scan stage keeps region membership; the floorplan drops the queue cluster) changes the flow's inputs from the floorplan on. A rebuild from it up to the tree stage gave run5's placement and run6's tree exactly (same 108,693 instances at the same places, compared by `openroad` on both databases); global routing and later stages were not rerun from it.

## Trial build: run9, repair after an unconverged route (not adopted)

Run run9 (`runs/run9.rst`) rebuilt the flow from commit 4354966's tree stage (its global and detailed routes equal run8's figure for figure) and, at commit bfffa1f, let the route repair stage work on the route with its 1,022 violations: 983 cells resized, 34 buffers added, 2,764 nets routed again. Sign-off read 589 router violations (970 in run8), 82 DRC results (156) and 71 LVS shorts (104), but setup at ss fell to -6.731 ns (-3.243 ns), output setup to -4.235 ns, and the capacitance pins rose to 38 (worst 1,075 fF), since the nets routed again through the crowded bands came out up to four times longer than the wires they were sized for. Commit 0adca2c therefore passes a dirty route through again, and run8 stays the latest build; `build/` on this machine holds run9's databases until the next `make final`, whose route repair then copies run8's route through. The ECO on run9's base added 168 instances, 65 of them diodes (sign-off's `cells_added`, which leaves diodes out, reads 103), and its measured `dout` buffers left 4 of the 128 pins over 27.56 fF at sign-off (worst 29.03 fF; run8's ECO: 7, 38.38 fF) once the diodes had spent the 150 instances; commit 0adca2c holds the diode rounds within the 150 instances as well.

## Trial build: run10, the logic placed compactly (not adopted)

Run run10 (`runs/run10.rst`) built commit 5718b02's flow from synthesis: global placement with one site of padding and a target density of 0.45, which uses about 57% of the free area against 90% (placement trials P0 to P5 in `runs/place-trials.rst`). Up to global routing it improved on run8: HPWL 5.20 m against 6.19 m, global-route wire 8.96 m against 10.07 m, setup after repair on the global route -0.878 ns against -1.252 ns, clock skew 1.451 ns against 1.782 ns at the tree stage, but with 345 overflow in 234 gcells against 129 in 32. Its detailed routing kept two to three times run8's violations in each of its first six rounds (26,697 against 8,805 after the sixth) and was stopped. The flow returned to run8's placement settings at commit bd82d0f, so HEAD rebuilds run8.

## Trial builds: run11 and run12, the gated clock leaves (not merged)

Runs run11 and run12 rebuilt from run5's placement with the tree stage changed, on branches that main does not carry (`runs/clock-trials.rst`, `runs/run12.rst`). Run11 (branch `leaf-clock`) put a leaf buffer in series for each 150 um bin of the spread gated nets: its detailed routing ended at 1,835 violations (run8: 1,022) and it was not signed off. Run12 (branch `run12`, commits 4bf7c44 and dda22d1) splits those leaf nets onto copies of their own leaf buffer instead, takes the register root and the first trunk split off the tree, and repairs slew on the global route 30% under the limit. Its sign-off (SIGNOFF OPEN, 22 passed, the same seven open) reads 595 router violations (970), 1,388 antenna nets (1,582), 126 DRC results (156), 66 LVS shorts (104), 88 slew and 6 capacitance pins at ss (906 and 9), clock-pin slew 311 ps with 46 pins over 150 ps (716 ps, 1,582) and the `rst_n` recovery met (+0.195 ns), but setup -4.927 ns (-3.243 ns) and the func port registers spread by 0.539 ns against 0.5 (0.409 ns): the shallower register tree clocks the select's free registers earlier while the gated and lane branches that launch into them cannot follow. Main keeps run8's flow until the tree brings those branches together. The leaf copies alone on run8's tree (trial L5) kept setup met at the tree stage with 35 clock pins over 150 ps on placement parasitics; branch `leaf-copies` (commit 70f499c) holds that tree with the slew repair. Its run, run13, is recorded below. Two antenna trials (A1, A2 in `runs/run12.rst`) showed that antenna repair needs a converged route or a global route without overflow.

## Trial builds: run13 and run14, the leaf copies on run8's tree and useful skew (not merged)

Run run13 (`runs/run13.rst`, branch `leaf-copies`, commit 70f499c) put the leaf copies on run8's tree, with the slew repair 30% under the limit, on run5's placement. Run run14 (`runs/run14.rst`, branch `useful-skew`, commit b125ea6) is run13 with useful skew in the global-route stage: after the setup repair, each select register that misses setup while the paths that it launches have room takes whole delay cells on a chain fed from its leaf, at most half the gap between its input and output slacks (`flow/lib/useful_skew.tcl`; 19 registers, 22 cells). Both were signed off with `make signoff-base SIGNOFF_FLAGS=--record` (SIGNOFF OPEN, 22 passed, the same seven open); no ECO was built on them.

| Figure (sign-off) | run8 | run13 | run14 |
|---|---|---|---|
| Setup at ss, `func` | -3.243 ns | -4.012 ns | -3.735 ns |
| Setup on the global route after repair | -1.252 ns | -2.198 ns | -1.841 ns |
| Hold, worst corner | +0.035 ns | -0.054 ns (tt) | -0.034 ns (tt) |
| `rst_n` recovery | -0.075 ns | -0.161 ns | -0.169 ns |
| Clock-pin slew at tt | 716 ps, 1,582 pins | 611 ps, 47 pins | 591 ps, 56 pins |
| Port-register spread, func / shift | 0.409 / 1.723 ns | 0.533 / 3.039 ns | 0.528 / 3.003 ns |
| Slew / capacitance pins at ss | 906 / 9 | 81 / 5 | 77 / 8 |
| Router violations (sign-off), antennas, DRC, LVS shorts | 970, 1,582, 156, 104 | 1,934, 1,354, 346, 123 | 1,392, 1,381, 209, 101 |
| Power, IR drop | 118.67 mW, 0.534% | 119.21 mW, 0.537% | 119.31 mW, 0.538% |

The skew gained 0.28 ns at sign-off against run13, which shares its placement and tree, but both stay behind run8 in setup: the leaf copies' repair put the lane gate's feed buffers above SP1 instead of in the lane channel, and the gate's clock comes 0.67 ns later. The router's count swings between runs on one placement (624, 2,061 and 1,477 in runs run12 to run14), always mostly at the EM0/EM1 pair-channel mouth. Branch `useful-skew` now makes up to three passes (commit 879a494, not built); in a scratch session on run8's global route three passes took the worst slack there from -2.022 to -1.339 ns. Branch `skew-on-run8` (commit 4d1fe6a) puts the three-pass stage on main's flow without the leaf copies: its global route on run8's tree, run run15 (`runs/run15.rst`), reads setup -0.500 ns after repair against run8's -1.252 ns (total -3.681 against -9.675 ns), with 11 delay cells on seven select registers and the same 129 overflow; routed and signed off, it is the latest build (above). Two other trials are in `runs/select-trials.rst`: the path's course across the south band (from the queue entry to the dependency matrix's side at x 880 um, east to the lanes at x 2,800 um, and back to the select's register at x 1,430 um), and anchoring the select and the dependency matrix beside the lanes (trial T1), which gained 2.6 ns into the select on placement parasitics but moved the worst paths into the dependency matrix and raised the trial global route's overflow from 15 to 668.

## What is closed and what is open

Closed: the specification (`doc/plan.rst` with the routing budget, `doc/interface.rst` with the write-pricing bit of `mcs_eco`, `doc/design_review.rst`), the full RTL with all eight macros at `QUEUE_DEPTH` 24, frozen; the testbench (ten runs, all passing, 100% of lines and branches, mutants in CI, every configuration register's reset value read after `rst_n`); the ECO patch and its bench (review item R9, in CI); both Murphi ordering models (`make model`); the Python reference model; the four-state reset check; the macro-pin reset check; the scan-shift check on the stitched netlist (in CI) and on both final netlists; the constraints for both modes with every exception reasoned, the shift-mode reset exception proven by `scripts/check_reset_bypass.tcl`; the flow from RTL to a routed database and GDS on the frozen outline; parasitics, power and IR drop; hold at every corner in both modes; the ECO stage within its cell budget with every other wire held; the hand-off views of both revisions, the abstract included since run8; and the integration guide (`doc/integration.rst`).

Open, each with its figure in `signoff/pending` and the run records (figures of run8 unless a later run's are given):

- Routing. In run25 the route-box stage's further call takes the detailed route from 152 router violations to 9 (10 by sign-off: 8 met1 and 2 met2 shorts, 6 at the south end of the EM0/EM1 mouth, 3 at x 1,500 um, y 1,244 um, and one that the hold stage's held route left), with no DRC result and 7 LVS shorts; the clean stage's held routes of the cited nets left 11 each time, so it keeps its input. The antenna repair on the global routes leaves 543 nets over the ratio (1,297 in run22), and the repair after routing still waits for a clean route: diodes on the routed wires ahead of the further call stopped the router (DRT-1231), and diodes with a held route reopened the route in a trial. In run22 sixteen detailed rounds leave 157 router violations and the further call 81 (77 by sign-off: 41 at the south end of the EM0/EM1 mouth, 36 at the east end of EM1's north face), with 1,297 antenna nets, 6 DRC results and 17 LVS shorts; its global route has no overflow. Run24's hold stage leaves that route as it was by sign-off's count (77 router violations, 6 DRC results, 17 LVS shorts, 1,297 antenna nets). In run21 the route-box stage's further routing call leaves 90 router violations (84 by sign-off), with 1,421 antenna nets, 10 DRC results and 12 LVS shorts; run20's own rounds had ended at 192 (180 by sign-off, 57 at the EM0/EM1 mouth), since global placement holds that mouth to 20% of the density. In run16 detailed routing stopped at 1,052 violations (996 by sign-off, 724 of them at the EM0/EM1 pair-channel mouth), with 1,494 antenna nets, 188 DRC results and 95 LVS shorts; run15, on the same placement, stopped at 799 (755). In run8 the global route leaves 129 overflow in 32 gcells, and detailed routing stops at 1,022 violations (970 by sign-off), two thirds of them at the mouth of the EM0/EM1 pair channel among the queue's `entry_lba` comparators. Runs run4, run5, run6 and run8 each ended there (639, 845, 908 and 1,022 violations); neither the box repair after routing (run5) nor spreading the cells there before global routing (run8) helped, and firmer derates, everywhere or only there, multiply the global overflow (closure trials, second set): the bands lack horizontal tracks at their worst cuts, so the next attempt has to shorten the nets that cross them, from the floorplan. Repair with rerouting on the unconverged route (run9) lowered the violations to 632 (589 by sign-off) but cost 3.5 ns of setup. A compact placement (run10) shortened the global route's wire from 10.07 to 8.96 m and took its setup from -1.252 to -0.878 ns, but the detailed router's violations stayed two to three times run8's in every round (26,697 against 8,805 after the sixth), on the same comparators, which it had gathered above the lane channel: wherever the overlap comparators reach about 30% cell area the router fails, and the global router does not see it, at the flow's derates or at firmer ones. Antennas, DRC and LVS follow the route. Run12's tree and slew repair (branch, not merged) ended at 624 violations (595 by sign-off) on run5's placement. Runs run13 and run14 on the same placement ended at 2,061 and 1,477.
- Timing. In run25 the register paths miss setup by 0.266 ns at ss (`candidate_kind[15]` to `offer_index[0]`, the launch register clocked 1.15 ns after the capture register), the reset bypass path misses its 10 ns bound by 0.449 ns (its reference register `entry_home[793]` clocked at 4.897 ns), and five registers miss the shift-mode removal of `rst_n` by up to 0.032 ns at ss; hold is met at every corner and mode. 510 pins are over the slew limit at ss and 2 over capacitance, since the global-route stage's diodes come after its electrical repair. In run24 the register paths miss setup by 0.179 ns at ss (`candidate_kind[15]` to `offer_index[0]`; 0.173 ns in run23, whose re-routed clock leaf delayed the capture), the reset bypass path misses its 10 ns bound by 0.430 ns (the input delay counts from a register clocked at 4.879 ns), and six issue-unit registers miss the shift-mode removal of `rst_n` by up to 0.091 ns at ss; hold is met at every corner and mode in both revisions. In `mcs_eco` on run24's base setup misses by 0.443 ns at ss on the reset bypass bound (the ECO's own seek path through `eco_seek_mux_0_8`, which missed by 0.920 ns on run23's base, is at -0.133 ns), against -0.437 ns on run22's base; its register paths miss by 0.218 ns. In run20 setup misses by 2.613 ns at ss (79 endpoints, 26.98 ns in all), `rst_n` recovery in `func` is met (the reset nets are kept from the tree stage's repair), and six issue-unit registers miss the shift-mode removal of `rst_n` by up to 0.304 ns at ss, since no shift-mode repair runs after routing. Setup missed by 2.053 ns at ss in run16 (2.282 ns in run15, 3.243 ns in run8, 4.545 ns in release 1.0), with 87 endpoints, and `rst_n` recovery by 0.074 ns, whose cause is a repair buffer on the reset net: run18 (branch `skew-cap`) kept repair off that net and met it (+0.063 ns), but its skew cap cost 0.9 ns of setup. In run8: the queue entry's field, launched late by its gated tree, goes through the lane comparison and the running minimum spread over 1,300 um of the south band. Anchoring the queue next to the select shortened that path by a third but tripled the overflow. `rst_n` misses its 10 ns func bound by 0.075 ns, since the port's 5.3 ns input delay counts from a register clocked near the 4.59 ns mean arrival (4.82 ns), which leaves the input buffer and the wire to the synchronizer 0.35 ns under the bound. Repair after routing waits for a clean route: run9 showed that on this route it lengthens the nets that it reroutes. Run12 met the `rst_n` recovery with a register tree 0.26 ns shorter, but lost 1.7 ns of setup on the select (branch, not merged). Useful skew on the select's registers, built into the global-route stage on branch `useful-skew`, gained 0.28 ns at sign-off on run13's tree in one pass (run14) and 0.68 ns on run8's global route in three passes in a scratch session; the register that stays worst, `u_select.candidate_index[22]`, is in the running minimum's loop, which skew cannot shorten.
- Clocks. In run25 clock-pin slew is 304 ps at tt (1,744 pins over 150 ps; 80 of the global-route stage's diodes sit on 66 of the nets that feed clock pins) and the func port registers spread by 0.614 ns. In run24 clock-pin slew is 302 ps at tt (1,655 pins over 150 ps, as in run22) and the func port registers spread by 0.622 ns (`lookup_band[9]` early); the shift spread is met (0.802 ns). In run20 clock-pin slew is 1,098 ps at tt (1,802 pins over 150 ps), the port registers spread by 0.622 ns in `func` and 2.688 ns in `shift` (useful skew put `u_select.final_index_q[4]` 2.7 ns after the mean), and the `axi_clk` root's repeater drives a detoured 683 fF net. Clock-pin slew was 742 ps at tt in run16 (724 ps in run15, 716 ps in run8), and the shift-mode port spread 1.922 ns (1.731 ns in run15), since useful skew put a select register 1.9 ns after the mean. In run8 too: each queue entry's gated tree spans 3,000 to 3,350 um. Gate cloning and tighter clock splits did not cure it without doubling the skew, and no option of the tree builder reaches the gated nets, whose leaves it stops at 15 sinks over about 780 x 155 um; leaf buffers of the project's own on the clock nets that span over 200 um took the pins over 150 ps from 1,234 to 20 on the tree's placement parasitics, for 1,612 buffers and 0.46 ns more skew; in the tree stage, copies of each spread leaf's own buffer left 46 pins over at sign-off (311 ps, run12), but neither form is in main's flow, since both put the gated branches later (clock trials); a tree structure of its own (trunk and local taps) is not built, nor the non-default clock rule. The port registers spread by 1.723 ns in shift (func now meets its 0.5 ns).
- R8 holds on run24's base (worst 25.94 fF, `make eco-dout-load`), with the ECO now measuring the `dout` nets on the kit's maximum extraction rules: a try on the platform's single rule file left `u_copy1` `dout0[18]` at 27.66 fF by sign-off (`runs/run24.rst`). It held on run23's (24.68 fF) and run22's (25.41 fF). It did not hold on run20's or run21's base: the ECO's route there leaves three and one seek-copy `dout` pins over 27.56 fF (33.61 and 30.44 fF at `u_copy1` `dout0[10]`, `make eco-dout-load`), where on run16's base (run17) none was over (26.57 fF). It was closed on run8's base: with the ECO of commit 5272f41, which measures each `dout` net on its own route and buffers those over 24.0 fF at their pins, sign-off's extraction reads no seek-copy `dout` pin over 27.56 fF at any corner (worst 24.90 fF by `make eco-dout-load`; 7 pins over with run8's own ECO) with 146 instances, 116 by sign-off's count (run eco-r8c). With the select chain of commit 340cdb5 (trial ecot3) R8 still holds (worst 25.36 fF) and the ECO adds no capacitance miss of its own, but its incremental route still lengthens some base nets that it routes again (worst slew pin 2.556 ns) and left one met1 short to VDD (run eco-r8). R10 (pin access on the row-end macros) waits for a clean route.
- The scan stage dropped every scan flop from its floorplan region, so the queue cluster held only the queue's clock gates from scan insertion until commit 4354966, which keeps membership and drops the cluster; the placement is the same either way, since neither the placer nor the legalizer acted on that region.
- Known weaknesses: two of the band table's forwarding slots are not exercised by any test; the bench's settle window for an arrival into a busy queue covers depths up to 36 only; the ordering models leave out the items that `doc/plan.rst` lists; a reset between a move's two beats is specified but not sent by any bench run; two mutants survive in the base: the AXI read preference after `axi_rst_n`, and, since run22's netlist, bit 20 of the seek table's write data stuck at 1 at the second seek copy's `din0`, which no base test can observe, since the base reads the second copy only through the lanes, which take the read half (bits 15:0), and firmware reads the first copy (`rtl/mcs_seek_table.sv`, `rtl/mcs_lane.sv`) and a band-table mutant survives in the ECO bench; the scan-shift check assumes that a lockup latch adds no cycle; the write-pricing run checks no offer within 23 cycles of a CONTROL write; the hold stage times the slow and fast corners only (sign-off also times tt, which has stood between them), and its held route can leave router violations on the nets that it routes (six by the router's count on run25's; sign-off lists one short that the route-box stage's report did not have, `net6143` with `net7871`); the nets that a held route frees and routes again can couple onto their neighbours, and nothing measures that before sign-off (in run24 the widen rounds' `net11425` took the register path 3.4 ps later); a `dout` buffer of the ECO can still stand on a clock tree's wires after twelve legalizations (one in run25's ECO, whose clock net was then routed again; a diode that does is removed); the ECO's held routes on run25's base left 292 router violations by sign-off, and the base nets that they free can come out long (run25's worst ECO path); the ECO's sizing can not shorten a select's output that the route detours, and a select at its largest size stays as it is; after `replace_cell`, OpenROAD's worst-slack figure read -13.66 ns in a scratch session in which no path was under -1 ns, so the ECO's sizing reads each output pin's own slack and never that figure; the SPEF of every corner comes from the one nominal extraction rule set; the GDS antenna check reports each failing gate's location (the GDS carries no names; `scripts/antenna_names.tcl` names the instance, pin and net there from the final database), checks the partial ratios only (the technology LEF has no cumulative rule), counts shapes that only touch as joined, and can pass a pin that `check_antennas` flags where a cell's layout joins diffusion that its LEF leaves out (9 of 4,030 pin-layer ratios on ORFS's gcd read lower than OpenROAD's).
- Figures through the SRAMs rest on their typical-only Liberty views with a 10% derate and are estimates, as is the macros' power.

## Using the repository

You need the `signoff` command (the project's sign-off tool, installed on the build machine; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout 0.30 or later, Python 3.11, GNU patch, and the sky130A PDK in `$PDK_ROOT`. The Murphi models also need `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make test` | The CI test command: testbench, mutants and coverage through `signoff` for both revisions, the reference-model tests, the four-state reset check, the macro-pin reset check, the GDS antenna check's own test (`make antenna-test`), and the flow through global placement with its constraint, floorplan, early sign-off and scan-shift checks |
| `make bench` | `signoff run signoff/mcs.toml --only lock,design,bench,mutants,coverage` |
| `make model` | Both Murphi ordering models (outside CI) |
| `make model-test` | Unit tests of the Python reference model |
| `make xcheck` | Four-state Icarus simulation: no control output is unknown after reset |
| `make place` | Synthesis, floorplan, scan replacement, global placement, placement repair and detailed placement |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make final` | The flow on to the clock tree, a first global route with antenna repair (jumpers and diodes, none left on the clock trees' nets; `route_diodes`), global routing again with repair on its estimate and the diodes in place (`route_global`), the antenna repair of the nets that the repair changed, in a session of its own (`route_antennas`), detailed routing and a further routing call, the box repair (off by default, `box_repair` in `flow/mcs/route.tcl`), repair on the routed database (only once the route is clean), the nets that the router's remaining violations cite routed again with every other net's wires held (`route_clean`, kept only if that lowers the count), hold repair by delay cells on the extracted route with the changed nets routed and every other wire held (`route_hold`), fill, the final database, DEF, netlist and GDS |
| `make signoff` | `make final`, then side by side: the scan-shift check, the reset-bypass proof and the full `signoff run signoff/mcs.toml` of the base, and `make eco-final`, its held-wire and scan-shift checks, the full `signoff run signoff/mcs_eco.toml` and `make eco-dout-load`, and the GDS antenna check of each revision (`SIGNOFF_FLAGS` adds `--release` or `--record`, `SIGNOFF_JOBS` sets each run's cores); it stops at any global-route overflow unless `ROUTE_ALLOW_OVERFLOW=1` is set |
| `make check-gds-antenna` | Partial antenna ratios of the base's final GDS against the technology LEF's limits, with the metal and gates inside every cell and macro, each metal on the nets that the layers up to it make, the limit past the PWL's last point following the line of its last segment (`scripts/gds_antenna.py`; `eco-gds-antenna` checks `mcs_eco`'s GDS). The report gives each failing gate's layer, ratio, limit and location |
| `make antenna-test` | Runs the GDS antenna check on twelve small layouts with known verdicts and on eight broken runs that it must refuse |
| `make scan-shift` | Shifts a pattern through all eight chains of the final netlist (`scan-shift-placed` does so after global placement, `scan-shift-bad` on two broken chains) |
| `make outline` | Core and die outline at 46% and 3:1 from the synthesized area (the floorplan uses the frozen figures) |
| `make views` | Hand-off views of the final database: GDS, netlist, SPEF, Liberty at ss, tt and ff, mode SDCs and, last, the LEF abstract (`make views-check` reads them back) |
| `make eco-bench` | Applies the ECO patches to copies under `build/eco/src` and runs bench, mutants and coverage on them |
| `make eco-final` | Synthesizes the patched RTL and applies the ECO to the routed base database, routing only its nets with every other wire held, and ends with the same hold repair (`eco-scan-shift` shifts its chains) |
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
