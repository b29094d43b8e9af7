Layout at the fixed outline
===========================

The specification's limits fix the die at the outline recorded at RTL freeze, 268.326 x 453.6 um (1,680 rows of
4,969 sites). Run 005 had passed sign-off at 265.68 x 450.09 um with a north strip of 66 um that the placer had
left nearly empty. This run lays the block out at the fixed outline and decides what the spare height is for.

Regions
-------

``checks/region_area.tcl`` sums the placed logic cells (taps, fill and decap left out) by region. Before is the
placed layout of run 005, after is that of commit 23f1169 (flow at four threads for placement, eight for routing).

==================  ==================  ==================  =======================  =======================
Region              Size before (um)    Size after (um)     Cells before (um2, %)    Cells after (um2, %)
==================  ==================  ==================  =======================  =======================
North strip         265.7 x 66.1        268.3 x 18.9        24.6 (0.3)               9.5 (0.1)
Band                265.7 x 40.5        268.3 x 91.2        3,752.3 (44.7)           6,285.2 (75.1)
South strip         265.7 x 10.3        268.3 x 10.3        3.7 (0.0)                3.4 (0.0)
First-level ch. 0   27.0 x 166.6        28.0 x 166.6        41.9 (0.5)               2.8 (0.0)
First-level ch. 1   36.0 x 166.6        36.0 x 166.6        1,328.5 (15.8)           621.9 (7.4)
First-level ch. 2   20.0 x 166.6        21.0 x 166.6        936.5 (11.2)             484.2 (5.8)
First-level ch. 3   19.8 x 166.6        20.4 x 166.6        74.0 (0.9)               69.6 (0.8)
Second-level ch. 0  27.0 x 166.6        28.0 x 166.6        121.6 (1.4)              81.5 (1.0)
Second-level ch. 1  36.0 x 166.6        36.0 x 166.6        830.6 (9.9)              275.0 (3.3)
Second-level ch. 2  20.0 x 166.6        21.0 x 166.6        770.3 (9.2)              455.8 (5.4)
Second-level ch. 3  19.8 x 166.6        20.4 x 166.6        511.0 (6.1)              79.3 (0.9)
==================  ==================  ==================  =======================  =======================

In run 005 the sequencer's registers sat in the band (1,384) and the channels' mouths, with 33 of them in the
north strip, and the allocator's in the first-level channel under the two tables. The sequencer feeds all 16 lanes
and takes their completions, and the lanes sit at the read-data ends of their banks, so the placer puts it among
them. Holding it in the north strip with a region would have put every sequencer-to-lane path across a bank row,
and the second-level lanes a band further, to shorten port paths that had 65 ps or more to spare. The strip was
therefore sized to the two tables (11.2 um with 3.7 and 3.9 um around them) and the band given the rest.

Worst setup slack at the slow corner, by start and end group of the stage reports:

===================================================  ===============  ===============  ==============
Paths                                                Run 005 placed   Placed           Global route
===================================================  ===============  ===============  ==============
Whole design                                         28.8 ps          51.6 ps          38.6 ps
``upd_cmd_valid`` to the sequencer's registers       152.3 ps         173.2 ps         207.4 ps
Registers to ``upd_cmd_ready``, ``upd_cpl_*``        65.4 ps          97.1 ps          73.6 ps
Bank read to the port's copies (lookup)              33.1 ps          58.1 ps          41.5 ps
Registers to ``lkp_rsp_*``                           91.9 ps          73.2 ps          52.7 ps
Lane to bank                                         49.5 ps          65.2 ps          54.7 ps
Bank port to lane                                    76.4 ps          85.9 ps          44.0 ps
===================================================  ===============  ===============  ==============

Global route of run 005 read 20.1 ps for the whole design. The lookup outputs lost 19 ps at placement, because
their pins now spread over the band's 91 um; every other group gained. The placed picture is
``runs/layout.png``.

Routing and sign-off
--------------------

The flow routed with no router marker and no overflow, at +46.3 ps setup and +13.2 ps hold in its own final
report. ``make power-sources`` moved the bump columns by 1.08 um with the sensor, and the sign-off configuration
took the new points (77 VDD, 59 VSS, VDD_SNS at (107.332, 157.22) um).

A whole sign-off run on this layout (``signoff run -j 4``, outside the work tree) had passed 23 checks, with three
more that had nothing to judge (rebuilt, frozen, antenna), when it was stopped after 57 minutes, because the RTL was changing (design review finding V1): lock, size, structure,
design, placement, crossings, equiv, lvs, parasitics, electrical, slack (36 items), corners, coverage, grid,
exceptions, constrained, clocks, sdc, routing, rtl, power, macros and bench passed, and the static drop read
1.96% on VDD and 0.07% on VDD_SNS. ir (VSS), drc, mutants, gatesim and goals had not finished, so this run
records no verdict. The own checks on the layout passed (``make -k checks``): utilization 52.0% placed and 52.55%
final, scan shift through 16 chains of 11,395 flops, sensor pin timing with worst hold slack 22.9 ps at FF,
VDD_SNS drop 0.160%, clock trees 175.6 to 222.5 ps at FF and 282.5 to 348.0 ps at SS for ``clk_core``.

VDD_SNS in two analyses
-----------------------

Sign-off reads 0.068% on VDD_SNS and the own check 0.160%, from the same bump point over the sensor and the same
0.2 mW. Sign-off takes the nominal 0.7 V, so 0.286 mA, and reports 0.474 mV. The own check takes the slow corner's
0.63 V, so 0.317 mA (11% more current), and reads the voltage at the sensor's pin with the platform's layer
resistances and the extraction rules' M8 and M9 figures, 1.007 mV. The remaining factor of 1.9 comes from the
sheet and via resistances of the two analyses, which differ; the own check is the higher and is the one held to
1%.
