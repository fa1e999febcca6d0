.. Written by scripts/release_figures.py from the files named in its command; do not edit.
.. Command: scripts/release_figures.py --column '1.1.1 base' --report /var/cache/rel111/main/build/signoff/rxd/report.json --clock /var/cache/rel111/main/build/rxd/reports/clock_report/clock.rpt --def /var/cache/rel111/main/build/rxd/final.def --breakdown runs/power/release-1.1.1-base.rpt --column '1.2 base' --report /var/cache/rel12b/main/build/signoff/rxd/report.json --clock /var/cache/rel12b/main/build/rxd/reports/clock_report/clock.rpt --def /var/cache/rel12b/main/build/rxd/final.def --breakdown runs/power/base-1.2.rpt --column '1.1.1 ECO' --report /var/cache/rel111/main/build/eco/tree/build/signoff/rxd_eco/report.json --clock /var/cache/rel111/main/build/eco/layout/reports/clock_report/clock.rpt --def /var/cache/rel111/main/build/eco/layout/final.def --breakdown runs/power/release-1.1.1-eco.rpt --column '1.2 ECO' --report /var/cache/rel12b/main/build/eco/tree/build/signoff/rxd_eco/report.json --clock /var/cache/rel12b/main/build/eco/layout/reports/clock_report/clock.rpt --def /var/cache/rel12b/main/build/eco/layout/final.def --breakdown runs/power/eco-1.2.rpt

=============================================  ======================  ======================  ======================  ======================
figure                                         1.1.1 base              1.2 base                1.1.1 ECO               1.2 ECO               
=============================================  ======================  ======================  ======================  ======================
sign-off verdict                               PASS, 30 checks passed  PASS, 30 checks passed  PASS, 30 checks passed  PASS, 30 checks passed
power, typical, workload (mW)                  128.85                  82.09                   129.04                  82.11
power by group: clock network                  79.142                  39.457                  79.323                  39.470
power by group:   clock buffers and inverters  14.099                  9.567                   14.099                  9.567
power by group:   clock gates                  0.741                   0.987                   0.741                   0.987
power by group:   clock wires                  15.689                  9.651                   15.702                  9.659
power by group:   register clock pins          48.614                  19.253                  48.781                  19.258
power by group: register internal, otherwise   17.758                  17.937                  17.758                  17.930
power by group: register outputs, switching    2.244                   2.192                   2.245                   2.194
power by group: combinational logic            19.439                  19.917                  19.443                  19.922
power by group:   hold and repair cells        6.670                   7.247                   6.673                   7.248
power by group: SRAM macros                    8.840                   1.157                   8.840                   1.157
power by group: spare cells                    1.388                   1.389                   1.396                   1.397
power by group: leakage                        0.036                   0.036                   0.036                   0.036
power by group: total                          128.847                 82.085                  129.041                 82.106
setup slack, slow, func (ns)                   +0.203                  +0.207                  +0.203                  +0.208
hold slack, slow, func (ns)                    +0.305                  +0.297                  +0.305                  +0.297
hold slack, fast, func (ns)                    +0.071                  +0.060                  +0.071                  +0.060
worst setup / hold, every mode (ns)            +0.203 / +0.071         +0.207 / +0.060         +0.203 / +0.071         +0.208 / +0.060
cells from synthesis                           111,044                 108,055                 111,234                 108,135
registers                                      22,019                  22,059                  22,038                  22,078
placed cells (no fill)                         137,165                 136,406                 137,165                 136,406
cells in the DEF (fill included)               317,455                 319,040                 317,455                 319,040
hold cells (hold*)                             2,511                   4,750                   2,511                   4,750
cell area (mm2)                                2.5287                  2.5324                  2.5287                  2.5324
utilization (%)                                66.29                   66.35                   66.29                   66.35
wire length (m)                                8.954                   9.514                   8.972                   9.532
vias                                           1,106,830               1,108,167               1,107,357               1,108,721
clk_core insertion, slow (ns)                  2.519                   2.574                   2.531                   2.575
macro lead, slow (ns)                          0.990 to 1.092          0.978 to 1.252          0.996 to 1.105          0.978 to 1.251
macro lead, fast (ns)                          0.380 to 0.446          0.380 to 0.466          0.382 to 0.451          0.380 to 0.466
static IR drop, worst rail (%)                 0.072                   0.091                   0.072                   0.091
lines / branches covered (%)                   99.1 / 98.0             99.2 / 98.1             99.2 / 98.2             99.2 / 98.2
mutants caught, all / control (%)              100 / 85                97 / 90                 90 / 75                 87 / 80
cycles a pixel (bench)                         30.000                  30.000                  30.000                  30.000
=============================================  ======================  ======================  ======================  ======================
