==============================
Miyazaki-MCS integration guide
==============================

Miyazaki-MCS (level ``mcs``) is the media cache scheduler of the SMR drive
controller SoC, delivered as one hard block on sky130hd. It takes host and
firmware commands on its north edge, offers the cheapest eligible one to the
formatter on its south edge, and is configured by firmware over AXI4-Lite on
a clock of its own. Eight SRAM macros sit inside the block. The ports and
registers are specified in the Miyazaki-MCS interface and the internal design
in the Miyazaki-MCS plan. This guide gives what you need to place, connect,
power and time the block in the SoC.

The block is not signed off. The figures below come from release 1.0
(commit d631406, the build of run run6) unless a section names another run,
and the open items are listed under Sign-off status.

Revisions
=========

Two revisions are delivered, and they have the same ports. Revision ``mcs``
is the base block. Revision ``mcs_eco`` adds write pricing, enabled by
``CONTROL[1]``, and is kept as patches to the base RTL and testbench in
``eco/``.

=========== =============================== ===================================== =======================================
Revision    Source                          Make targets                          State
=========== =============================== ===================================== =======================================
``mcs``     ``rtl/``, ``design.json``       ``make final``, ``make signoff``,     Routed database, GDS and views,
                                            ``make final views``,                 not signed off
                                            ``make views-check``
``mcs_eco`` Patched copies in               ``make eco-rtl``, ``make eco-bench``, ECO layout on the routed base, GDS
            ``build/eco/src``               ``make eco-final``,                   and views, not signed off
                                            ``make eco-views``,
                                            ``make eco-views-check``
=========== =============================== ===================================== =======================================

``make eco-rtl`` copies the RTL, testbench, models, documents and tests to
``build/eco/src``, applies both patches and writes a design file that adds
the ``write_pricing`` bench run. ``make eco-bench`` runs the testbench,
mutants and coverage on those copies through the sign-off tool
(``signoff/mcs_eco.toml``). ``make eco-final`` synthesizes the copies and
builds the layout of ``mcs_eco`` as an ECO on the routed ``mcs`` database
before fill, with the macros, clock tree and placement of every base cell
frozen, so its outline, pins and power grid are those of ``mcs``. The same
configuration signs it off against ``build/mcs/final/mcs.odb``, and
``make eco-scan-shift`` shifts through its chains. ``make eco-views`` writes
its views to ``build/eco/views``, with the same files as those of ``mcs``.

You choose the revision by the views that you integrate. Firmware can tell
the two apart at run time by writing ``CONTROL`` with bit 1 set (and bit 0
at its current value) and reading it back, because revision ``mcs`` returns
bit 1 as 0.

Views
=====

You build the hand-off views of ``mcs`` with ``make final views``. The
``views`` target reads whatever final database is present and does not
rebuild it, which is why ``final`` is named first. The views are written to
``build/mcs/views`` (``VIEWS_OUT`` moves them) with logs in its ``run``
folder, and ``make views-check`` reads them back: the abstract in OpenROAD,
the timing models in OpenSTA, and the netlist with its SPEF at tt under each
mode's source SDC and its written copy. The view steps run on CPUs 9 to 12
unless you set ``FLOW_CPUS``, so set it (for example ``FLOW_CPUS=0-3``) on a
smaller machine.

============================== =================================================================
File                           Contents
============================== =================================================================
``mcs.lef``                    Abstract with the outline, 375 signal pins on met2, ``VDD`` and
                               ``VSS`` as 24 met5 strap pins each, and obstructions
``mcs.gds``                    Layout, copied from the final database's GDS
``mcs.v``                      Netlist without supplies, fill or tap cells
``mcs_ss_100C_1v60.lib``,      Timing model of ``func`` mode at each corner
``mcs_tt_025C_1v80.lib``,
``mcs_ff_n40C_1v95.lib``
``mcs_<corner>.spef``          Parasitics from OpenRCX, one nominal extraction in all three files
``mcs_func.sdc``,              Mode constraints as written by the tools from the block's SDC
``mcs_shift.sdc``
============================== =================================================================

Each timing model is written in a session of its own with one corner loaded,
because a session with several corners gave the fast model the slow
clock-to-output delays. No input driver is counted in the arcs, so your own
driver is timed in full. ``test_mode`` and ``scan_en`` are held at 0, so scan
paths have no arcs. In the release views the resets, ``test_mode``,
``scan_en`` and the unused ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` have
no setup or hold arcs, and the constant outputs (``iss_data[17:12]``,
``iss_data[7:6]``, ``axi_bresp[0]`` and ``axi_rresp[0]``) have no
clock-to-output arc. Clock-to-output at ss_100C_1v60 runs from 5.256 to
7.492 ns on the ``clk`` outputs and from 3.294 to 4.212 ns on the ``axi_clk``
outputs (base views of release 1.0).

The release's abstract is refused by the view step (see Sign-off status), so
``mcs.lef`` is not delivered with release 1.0; the pin positions below come
from the final DEF. The build of run run8 writes an accepted abstract of both
revisions, with 24 met5 pins on each supply from x = 13.80 um to
x = 4,035.12 um.

The written SDC files express each port delay with ``-reference_pin`` on one
register clock pin, the one nearest the mean clock arrival. In the trial
views these are ``entry_lba[620]/CLK`` for ``clk`` and
``axi_req_addr[15]/CLK`` for ``axi_clk``. The names change with every layout,
so take them from the release views.

Outline and pins
================

The block is 4,048.92 by 1,373.60 um (class ``BLOCK``, origin at the lower
left corner). The core is 4,021.32 by 1,340.96 um from (13.80, 16.32) um.
Both were fixed at RTL freeze. Signal pins are on met2 along the north and
south edges, 0.14 um wide and 0.485 um deep, at least 1.84 um apart. The west
and east edges carry only the met5 supply straps. Each interface is one
group of pins:

=========================== ===== ====== ==============================
Group                       Edge  Pins   x (um)
=========================== ===== ====== ==============================
AXI4-Lite register port     North 114    1,701.77 to 1,909.69
Clocks, resets and scan     North 22     1,970.41 to 2,009.05
Command port                North 98     2,031.13 to 2,209.61
Completion port             North 40     2,412.01 to 2,483.77
Issue port                  South 66     1,950.17 to 2,069.77
Head position port          South 35     2,091.85 to 2,154.41
=========================== ===== ====== ==============================

The floorplan places the pins, and the outline and pin positions are frozen
with the floorplan, so every later layout keeps them. The order of pins
within a group was chosen by the pin placer.

The tables below are generated by ``scripts/pin_table.py`` from the final
DEF of run run6 (``python3 scripts/pin_table.py --def build/mcs/final/mcs.def``);
the abstract of the trial views of run pad-route gave the same positions.

.. This table is generated by scripts/pin_table.py from mcs.def. Edit the script, not the table.

Bits of a bus that follow each other along the edge in steps of one index share a row, such as
cmd_data[10:19], which runs from the first bit's position to the last one's.

North edge (y = 1373.60 um), 274 pins
-------------------------------------

=======================  ===============  =========  =====  ==================
Interface                Pin              Direction  Layer  x (um)
=======================  ===============  =========  =====  ==================
AXI4-Lite register port  axi_awaddr[1:0]  input      met2   1701.77 to 1703.61
                         axi_araddr[1:0]  input      met2   1705.45 to 1707.29
                         axi_araddr[10]   input      met2   1709.13
                         axi_rdata[4]     output     met2   1710.97
                         axi_bresp[1]     output     met2   1712.81
                         axi_araddr[11]   input      met2   1714.65
                         axi_wdata[23]    input      met2   1716.49
                         axi_rdata[29]    output     met2   1718.33
                         axi_rdata[10]    output     met2   1720.17
                         axi_awaddr[4]    input      met2   1722.01
                         axi_wdata[7]     input      met2   1723.85
                         axi_wdata[2]     input      met2   1725.69
                         axi_wdata[22]    input      met2   1727.53
                         axi_wdata[15]    input      met2   1729.37
                         axi_rdata[17]    output     met2   1731.21
                         axi_rdata[11]    output     met2   1733.05
                         axi_awaddr[15]   input      met2   1734.89
                         axi_awaddr[9]    input      met2   1736.73
                         axi_awaddr[5]    input      met2   1738.57
                         axi_awaddr[14]   input      met2   1740.41
                         axi_awaddr[10]   input      met2   1742.25
                         axi_araddr[7]    input      met2   1744.09
                         axi_araddr[3]    input      met2   1745.93
                         axi_araddr[13]   input      met2   1747.77
                         axi_wstrb[2]     input      met2   1749.61
                         axi_wready       output     met2   1751.45
                         axi_wdata[5]     input      met2   1753.29
                         axi_wdata[30]    input      met2   1755.13
                         axi_wdata[27]    input      met2   1756.97
                         axi_rdata[5]     output     met2   1758.81
                         axi_wdata[1]     input      met2   1760.65
                         axi_wdata[16]    input      met2   1762.49
                         axi_wdata[12]    input      met2   1764.33
                         axi_rvalid       output     met2   1766.17
                         axi_rready       input      met2   1768.01
                         axi_rdata[7]     output     met2   1769.85
                         axi_awaddr[13]   input      met2   1771.69
                         axi_rdata[30]    output     met2   1773.53
                         axi_rdata[28]    output     met2   1775.37
                         axi_rdata[25]    output     met2   1777.21
                         axi_rdata[22]    output     met2   1779.05
                         axi_rdata[1]     output     met2   1780.89
                         axi_araddr[5]    input      met2   1782.73
                         axi_rdata[14]    output     met2   1784.57
                         axi_rdata[2]     output     met2   1786.41
                         axi_bvalid       output     met2   1788.25
                         axi_bready       input      met2   1790.09
                         axi_wdata[6]     input      met2   1791.93
                         axi_awaddr[6]    input      met2   1793.77
                         axi_awaddr[3]    input      met2   1795.61
                         axi_wdata[25]    input      met2   1797.45
                         axi_awaddr[11]   input      met2   1799.29
                         axi_arready      output     met2   1801.13
                         axi_awready      output     met2   1802.97
                         axi_araddr[4]    input      met2   1804.81
                         axi_araddr[15]   input      met2   1806.65
                         axi_araddr[12]   input      met2   1808.49
                         axi_wvalid       input      met2   1810.33
                         axi_rdata[3]     output     met2   1812.17
                         axi_wstrb[0]     input      met2   1814.01
                         axi_wdata[9]     input      met2   1815.85
                         axi_awvalid      input      met2   1817.69
                         axi_rdata[21]    output     met2   1819.53
                         axi_wdata[3]     input      met2   1821.37
                         axi_rdata[16]    output     met2   1823.21
                         axi_wdata[29]    input      met2   1825.05
                         axi_rdata[6]     output     met2   1826.89
                         axi_wdata[8]     input      met2   1828.73
                         axi_awaddr[12]   input      met2   1830.57
                         axi_wdata[21]    input      met2   1832.41
                         axi_rdata[31]    output     met2   1834.25
                         axi_wdata[18]    input      met2   1836.09
                         axi_rresp[1]     output     met2   1837.93
                         axi_wdata[14]    input      met2   1839.77
                         axi_araddr[9]    input      met2   1841.61
                         axi_wdata[10]    input      met2   1843.45
                         axi_rdata[0]     output     met2   1845.29
                         axi_rresp[0]     output     met2   1847.13
                         axi_rdata[9]     output     met2   1848.97
                         axi_wstrb[3]     input      met2   1850.81
                         axi_rdata[12]    output     met2   1852.65
                         axi_wdata[26]    input      met2   1854.49
                         axi_wdata[4]     input      met2   1856.33
                         axi_rdata[20]    output     met2   1858.17
                         axi_rdata[27]    output     met2   1860.01
                         axi_wdata[24]    input      met2   1861.85
                         axi_rdata[23]    output     met2   1863.69
                         axi_araddr[8]    input      met2   1865.53
                         axi_araddr[6]    input      met2   1867.37
                         axi_rdata[18]    output     met2   1869.21
                         axi_awaddr[2]    input      met2   1871.05
                         axi_wdata[17]    input      met2   1872.89
                         axi_wdata[13]    input      met2   1874.73
                         axi_rdata[24]    output     met2   1876.57
                         axi_awaddr[8]    input      met2   1878.41
                         axi_bresp[0]     output     met2   1880.25
                         axi_rdata[8]     output     met2   1882.09
                         axi_wdata[31]    input      met2   1883.93
                         axi_awaddr[7]    input      met2   1885.77
                         axi_rdata[15]    output     met2   1887.61
                         axi_rdata[19]    output     met2   1889.45
                         axi_araddr[2]    input      met2   1891.29
                         axi_araddr[14]   input      met2   1893.13
                         axi_wdata[19]    input      met2   1894.97
                         axi_arvalid      input      met2   1896.81
                         axi_wdata[0]     input      met2   1898.65
                         axi_rdata[13]    output     met2   1900.49
                         axi_wdata[11]    input      met2   1902.33
                         axi_wstrb[1]     input      met2   1904.17
                         axi_wdata[20]    input      met2   1906.01
                         axi_rdata[26]    output     met2   1907.85
                         axi_wdata[28]    input      met2   1909.69
Scan                     scan_in[7:0]     input      met2   1970.41 to 1983.29
                         scan_out[1]      output     met2   1988.81
                         scan_out[6]      output     met2   1992.49
                         scan_out[3]      output     met2   1994.33
                         scan_out[0]      output     met2   1996.17
                         scan_out[4]      output     met2   1998.01
                         scan_out[7]      output     met2   1999.85
                         scan_out[5]      output     met2   2001.69
                         scan_en          input      met2   2005.37
                         scan_out[2]      output     met2   2009.05
Clocks, resets and test  clk              input      met2   1985.13
                         axi_clk          input      met2   1986.97
                         axi_rst_n        input      met2   1990.65
                         test_mode        input      met2   2003.53
                         rst_n            input      met2   2007.21
Command port             cmd_data[10:19]  input      met2   2031.13 to 2047.69
                         cmd_data[1]      input      met2   2049.53
                         cmd_data[20:29]  input      met2   2051.37 to 2067.93
                         cmd_data[2]      input      met2   2069.77
                         cmd_data[30:39]  input      met2   2071.61 to 2088.17
                         cmd_data[3]      input      met2   2090.01
                         cmd_data[40:49]  input      met2   2091.85 to 2108.41
                         cmd_data[4]      input      met2   2110.25
                         cmd_data[50:59]  input      met2   2112.09 to 2128.65
                         cmd_data[5]      input      met2   2130.49
                         cmd_data[60:69]  input      met2   2132.33 to 2148.89
                         cmd_data[6]      input      met2   2150.73
                         cmd_data[70:79]  input      met2   2152.57 to 2169.13
                         cmd_data[7]      input      met2   2170.97
                         cmd_data[80:89]  input      met2   2172.81 to 2189.37
                         cmd_data[8]      input      met2   2191.21
                         cmd_data[90:95]  input      met2   2193.05 to 2202.25
                         cmd_data[9]      input      met2   2204.09
                         cmd_ready        output     met2   2205.93
                         cmd_valid        input      met2   2207.77
                         cmd_data[0]      input      met2   2209.61
Completion port          cpl_data[10:19]  output     met2   2412.01 to 2428.57
                         cpl_data[1]      output     met2   2430.41
                         cpl_data[20:29]  output     met2   2432.25 to 2448.81
                         cpl_data[2]      output     met2   2450.65
                         cpl_data[30:37]  output     met2   2452.49 to 2465.37
                         cpl_data[3:9]    output     met2   2467.21 to 2478.25
                         cpl_ready        input      met2   2480.09
                         cpl_valid        output     met2   2481.93
                         cpl_data[0]      output     met2   2483.77
=======================  ===============  =========  =====  ==================

South edge (y = 0), 101 pins
----------------------------

=============  ================  =========  =====  ==================
Interface      Pin               Direction  Layer  x (um)
=============  ================  =========  =====  ==================
Issue port     iss_data[0]       output     met2   1950.17
               iss_valid         output     met2   1952.01
               iss_ready         input      met2   1953.85
               iss_data[7:6]     output     met2   1955.69 to 1957.53
               iss_data[62]      output     met2   1959.37
               iss_data[60:58]   output     met2   1961.21 to 1964.89
               iss_data[55]      output     met2   1966.73
               iss_data[53]      output     met2   1968.57
               iss_data[51:50]   output     met2   1970.41 to 1972.25
               iss_data[48:47]   output     met2   1974.09 to 1975.93
               iss_data[42]      output     met2   1977.77
               iss_data[3]       output     met2   1979.61
               iss_data[39]      output     met2   1981.45
               iss_data[37:35]   output     met2   1983.29 to 1986.97
               iss_data[33:31]   output     met2   1988.81 to 1992.49
               iss_data[40]      output     met2   1994.33
               iss_data[29:28]   output     met2   1996.17 to 1998.01
               iss_data[26]      output     met2   1999.85
               iss_data[43]      output     met2   2001.69
               iss_data[8]       output     met2   2003.53
               iss_data[22:21]   output     met2   2005.37 to 2007.21
               iss_data[46]      output     met2   2009.05
               iss_data[19]      output     met2   2010.89
               iss_data[24]      output     met2   2012.73
               iss_data[17]      output     met2   2014.57
               iss_data[15:13]   output     met2   2016.41 to 2020.09
               iss_data[4]       output     met2   2021.93
               iss_data[10]      output     met2   2023.77
               iss_data[12]      output     met2   2025.61
               iss_data[57]      output     met2   2027.45
               iss_data[1]       output     met2   2029.29
               iss_data[23]      output     met2   2031.13
               iss_data[27]      output     met2   2032.97
               iss_data[30]      output     met2   2034.81
               iss_data[18]      output     met2   2036.65
               iss_data[38]      output     met2   2038.49
               iss_data[41]      output     met2   2040.33
               iss_data[45]      output     met2   2042.17
               iss_data[49]      output     met2   2044.01
               iss_data[52]      output     met2   2045.85
               iss_data[56]      output     met2   2047.69
               iss_data[5]       output     met2   2049.53
               iss_data[63]      output     met2   2051.37
               iss_data[9]       output     met2   2053.21
               iss_data[11]      output     met2   2055.05
               iss_data[16]      output     met2   2056.89
               iss_data[20]      output     met2   2058.73
               iss_data[25]      output     met2   2060.57
               iss_data[2]       output     met2   2062.41
               iss_data[34]      output     met2   2064.25
               iss_data[44]      output     met2   2066.09
               iss_data[54]      output     met2   2067.93
               iss_data[61]      output     met2   2069.77
Head position  head_valid        input      met2   2091.85
               head_data[11]     input      met2   2093.69
               head_data[31]     input      met2   2095.53
               head_data[17]     input      met2   2097.37
               head_data[28]     input      met2   2099.21
               head_data[14]     input      met2   2101.05
               head_data[33]     input      met2   2102.89
               head_data[23]     input      met2   2104.73
               head_data[25]     input      met2   2106.57
               head_data[8]      input      met2   2108.41
               head_data[29:30]  input      met2   2110.25 to 2112.09
               head_data[15]     input      met2   2113.93
               head_data[3]      input      met2   2115.77
               head_data[20]     input      met2   2117.61
               head_data[7:6]    input      met2   2119.45 to 2121.29
               head_data[10]     input      met2   2123.13
               head_data[13]     input      met2   2124.97
               head_data[22]     input      met2   2126.81
               head_data[19]     input      met2   2128.65
               head_data[21]     input      met2   2130.49
               head_data[24]     input      met2   2132.33
               head_data[27]     input      met2   2134.17
               head_data[2]      input      met2   2136.01
               head_data[32]     input      met2   2137.85
               head_data[5]      input      met2   2139.69
               head_data[9]      input      met2   2141.53
               head_data[12]     input      met2   2143.37
               head_data[16]     input      met2   2145.21
               head_data[18]     input      met2   2147.05
               head_data[4]      input      met2   2148.89
               head_data[1]      input      met2   2150.73
               head_data[26]     input      met2   2152.57
               head_data[0]      input      met2   2154.41
=============  ================  =========  =====  ==================

Supplies, 2 pins
----------------

===  =====  ======  ================  =============================
Pin  Layer  Straps  x (um)            Centres, y (um)
===  =====  ======  ================  =============================
VDD  met5   24      13.80 to 4035.12  71.52 to 1341.12, every 55.20
VSS  met5   24      13.80 to 4035.12  43.92 to 1313.52, every 55.20
===  =====  ======  ================  =============================

Clocks and resets
=================

=========== ================== ============ ========================================================
Clock       ``func``           ``shift``    Domain
=========== ================== ============ ========================================================
``clk``     13.333 ns (75 MHz) 40 ns        Everything but the AXI4-Lite slave, all eight macros
``axi_clk`` 26.667 ns          40 ns        AXI4-Lite slave and its side of the crossing
=========== ================== ============ ========================================================

The two clocks are asynchronous to each other. Both modes take 0.40 ns of
setup and 0.05 ns of hold uncertainty. The crossing between them is
constrained inside the block, so you add no constraint for it.

============= =========== ============================================== ================================== ===========
Reset         Domain      Clears                                         Survives                           Alone
============= =========== ============================================== ================================== ===========
``rst_n``     ``clk``     Queue, dependency matrix, pricing, offer,      Contents of the extent map, band   Allowed
                          completion queue and credits, head-valid bit,  table and seek table macros
                          every register including ``CONTROL``
``axi_rst_n`` ``axi_clk`` AXI4-Lite slave and its side of the crossing   ``clk`` domain and its registers   Allowed
============= =========== ============================================== ================================== ===========

Both resets are active low. Each must be held low for at least 4 ``axi_clk``
periods (106.7 ns, 8 ``clk`` periods) with both clocks running, whether you
apply it alone or with the other. Each asserts asynchronously and releases
through a two-stage reset synchronizer in its own domain. The registers that
drive the macros' selects and write enables are reset from a copy that is
retimed by one more ``clk`` flop, so a reset never changes a macro input
inside the macro's setup window. After ``rst_n`` the firmware rebuilds the
extent map before it opens intake again (the Miyazaki-MCS interface, section
Firmware recovery after ``rst_n``).

With ``test_mode`` high the synchronizers are bypassed and both resets are
taken straight from their ports. In functional use ``test_mode`` and
``scan_en`` must be tied or driven to 0.

Port timing budgets
===================

The block's SDC gives every port an input or output delay against the clock
of its interface. Delays count from the mean arrival of that clock at the
block's own registers, not from the clock pin, so the block's clock insertion
delay sits inside the budgets. In run run6 the mean ``clk`` arrival at
ss_100C_1v60 was 4.60 ns and that of ``axi_clk`` 1.93 ns. The timing models carry that insertion delay in
their arcs, so at SoC level you time the block through them from its clock
pins.

=========================================== ===== =========== ============= ==============
Ports                                       Edge  Clock       Input, ns     Output, ns
                                                              (max / min)   (max / min)
=========================================== ===== =========== ============= ==============
``cmd_*``, ``cpl_*``                        North ``clk``     5.3 / 0.0     5.3 / 0.0
``rst_n``, ``test_mode``, ``scan_en``,      North ``clk``     5.3 / 0.0     5.3 / 0.0
``scan_in[6:0]``, ``scan_out[6:0]``
``axi_*`` (AXI4-Lite)                       North ``axi_clk`` 12.0 / 0.0    12.0 / 0.0
``axi_rst_n``, ``scan_in[7]``,              North ``axi_clk`` 5.3 / 0.0     5.3 / 0.0
``scan_out[7]``
``iss_*``, ``head_*``                       South ``clk``     6.7 / 0.0     6.7 / 0.0
Every port in ``shift`` mode                Both  Own clock   16.0 / 0.0    16.0 / 0.0
=========================================== ===== =========== ============= ==============

Every input is registered at the block edge except the ready inputs, which
act in their own cycle. Inside the block they have what the period leaves
after the input delay and the setup uncertainty: 6.23 ns for ``iss_ready``,
7.63 ns for ``cpl_ready`` and 14.27 ns for ``axi_bready`` and ``axi_rready``.

The budgets assume a ``sky130_fd_sc_hd__buf_4`` driving each input and
20 fF on each output, with every net held to 0.75 ns of transition. Timing
uses a 5% derate on cells and wires and 10% on the SRAM macros. The reset
inputs are bounded to 10 ns from the port, with hold cut, because they
release through their synchronizers. The timing models have no arcs on the
resets, so hold them to their 5.3 ns budgets in your own constraints.

Power
=====

The supplies are ``VDD`` and ``VSS``. The block's grid has met1 rails, met4
straps of 1.6 um at a 55.2 um pitch in the logic, and met5 straps of 3.2 um
at a 55.2 um pitch that run east to west over the whole block, macros
included. In the abstract each net has 24 met5 strap pins from x = 13.80 um
to x = 4,035.12 um, with centres at y = 71.52 to 1,341.12 um for ``VDD`` and
y = 43.92 to 1,313.52 um for ``VSS``, every 55.2 um.

Power enters only where your met5 straps continue through the west and east
edges. Continue every strap of both nets in line with the block's strap, at
both ends, because the IR budget assumes that each strap is fed from both
sides. The feed points that sign-off uses lie on each strap's
centre line at x = 14.80 um (west) and x = 4,034.12 um (east).

The block's share of the static IR drop is 3% of each rail, measured from
those feed points. At the slow corner's 1.60 V that is 48 mV on ``VDD`` and
48 mV on ``VSS``. The drop of your grid up to the feed points is the SoC's
share. In run run6 sign-off measured 0.534% (9.62 mV) on ``VDD`` and a
similar drop on ``VSS``, worst at the seek table macro ``u_copy1``, with the
workload's activity and 118.73 mW in all (74.80 mW of it the macros'
assumed figures, see Estimates).

Routing over the block and keep-outs
====================================

You can route nothing over the block. The abstract (trial views of run
pad-route; the release's own is refused) obstructs nwell, pwell,
li1 and met1 to met4 from x = 12.03 um to x = 4,035.12 um over the full
height, and met5 from x = 13.80 um to x = 4,035.12 um and from y = 0.90 um to
y = 1,372.70 um. The met5 obstruction covers the spaces between the straps
as well as the straps themselves, so met5 is closed too. As met5 is the top
routing layer, the strap pins can only be reached end-on from the west and
east edges. The open strips along those edges, 12.03 um wide in the west
(13.80 um on met5) and 13.80 um in the east, are left for your straps to
reach the pins. The short edges carry no signal pins, so route SoC signals
around the block.

Treat the whole outline as a placement keep-out as well. The block's own
keep-outs (the 10 um halos round its macros and the ECO room in front of the
seek table macros) lie inside it and need nothing from you. The project
sets no spacing between the block and your cells beyond the abstract.

Scan and test mode
==================

================= ========= ==========================================================
Port              Direction Use
================= ========= ==========================================================
``test_mode``     in        1 in test, so the resets are taken straight from the ports
``scan_en``       in        Shift enable, and test enable of every clock gate
``scan_in[7:0]``  in        Chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``
``scan_out[7:0]`` out       As ``scan_in``
================= ========= ==========================================================

The block has eight chains, seven on ``clk`` and one on ``axi_clk``, balanced
within each domain. In release 1.0 the ``clk`` chains hold 1,241 flops each
and the ``axi_clk`` chain the 94 flops of the AXI4-Lite slave; ``mcs_eco``
adds one flop to one ``clk`` chain. The ten synchronizer flops are left out of
the chains. The scan-shift check passed 2,048 bits through the chains of the
base's final netlist (2,054 in ``mcs_eco``) with no mismatch.

Shift is timed with the ``shift`` SDC. It runs both clocks at 40 ns, holds
``test_mode`` at 1 and leaves ``scan_en`` free, so the capture paths are
timed at the test clock too. The resets are timed there as ordinary inputs
with the 16 ns budget of every port, except into the two flops of each reset
synchronizer: with ``test_mode`` at 1 their state reaches nothing, so their
recovery and removal are not timed in that mode
(``scripts/check_reset_bypass.tcl`` checks that on each database).

Write pricing in mcs_eco
========================

In revision ``mcs_eco``, setting ``CONTROL[1]`` (``write_pricing``) makes
the block price a write with the upper half of its seek-profile word. Reads
and destage moves keep the lower half. ``rst_n`` clears the bit and
``axi_rst_n`` leaves it alone. With the bit clear the block prices exactly
as ``mcs`` does, and in ``mcs`` the bit reads as 0 and ignores writes. Both
bits of ``CONTROL`` are in byte 0, so write the intake-enable bit back with
its current value when you change the pricing. When a new value takes
effect is given in the Miyazaki-MCS interface, section Write pricing
(revision mcs_eco).

The bit's flop (``u_lane0.write_pricing``) is clocked from an ungated
``clk`` leaf in the ECO room in front of the seek table macros and sits in a
``clk`` scan chain, between two of that chain's flops in the same room, so
that chain of ``mcs_eco`` is one flop longer than in ``mcs`` (the ECO stage's
log names the position). Each lane takes the upper half through a select in front of its
seek-profile register; the ECO adds no more than 150 cells and moves none of
the base's.

Estimates
=========

Some figures rest on incomplete views and are estimates:

* The SRAM macros have typical Liberty views only (tt, 1.8 V, 25 C). Sign-off
  applies a 10% derate to them, while the hand-off timing models take no
  derate, so the macros' typical delays stand at ss and ff. Every path
  through a macro at ss or ff is an estimate.
* The extraction rules hold one nominal RC corner, so the three SPEF files
  are the same extraction and wire delays do not change with the corner.
* The macro power used for the IR budget (6 mW per 512x32 macro and 4 mW per
  256x32 macro) is assumed, not measured.

Sign-off status
===============

In release 1.0 the base revision is not signed off: SIGNOFF OPEN with 22
checks passed, among them structure, equivalence, gate simulation,
crossings, parasitics, power, IR drop, hold at every corner and the SDC and
exception checks, and SIGNOFF FAIL under ``--release``. ``mcs_eco`` is not
signed off either. The later build of run run8 (commit b098fcf, run records run7 and run8)
is SIGNOFF OPEN on the same seven items (22 checks passed for the base, 23
for ``mcs_eco``). These remain open in both revisions:

====================== ============================== ==============================
Item                   Release 1.0 (base)             Run run8 (base)
====================== ============================== ==============================
Detailed routing       908 router violations (838 by  1,022 router violations (970
                       sign-off's count), most at the by sign-off's count), 687 at
                       EM0/EM1 pair-channel mouth     that mouth
Antennas               1,608 nets over the ratio      1,582 nets
DRC                    175 results                    156 results
LVS                    81 shorts                      104 shorts
Setup in ``func``      -4.545 ns at ss                -3.243 ns at ss
``rst_n`` bound        -0.088 ns into its             -0.075 ns
                       synchronizer in ``func``
Slew and capacitance   851 pins over 0.75 ns at ss,   906 pins at ss, 9 over
                       11 over capacitance            capacitance
Clock-pin slew at tt   825 ps (limit 150 ps)          716 ps
Port-register spread   0.544 ns ``func`` (0.5),       0.409 ns ``func`` (met),
                       1.733 ns ``shift`` (1.2)       1.723 ns ``shift``
Abstract               refused: a met5 wire of the    accepted for both revisions
                       router in the west margin      (``check_abstract.tcl``
                       crosses the ``VDD`` strap row  passes)
Seek-copy ``dout``     15 of 128 pins over 27.56 fF   7 of 128 pins over (worst
                       after the ECO (``mcs_eco``)    38.38 fF)
====================== ============================== ==============================

Routing has not converged, and the repair after routing waits for a clean
route, so most of these follow from it. Release 1.0 has no abstract: do not
run SoC straps into the west edge of it. From run8's build on, the abstract
leaves met5 free beyond the strap ends at x = 13.80 um and x = 4,035.12 um,
and obstructs nwell, pwell, li1 and met1 to met4 from x = 1.45 um to
x = 4,035.12 um over the full height.
