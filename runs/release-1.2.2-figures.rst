.. Written by scripts/release_figures.py from the files named in its command; do not edit.
.. Command: scripts/release_figures.py --column '1.2.2 base' --report build/signoff/rxd/report.json --clock build/rxd/reports/clock_report/clock.rpt --def build/rxd/final.def --breakdown runs/power/base-1.2.2.rpt --column '1.2.2 ECO' --report build/eco/tree/build/signoff/rxd_eco/report.json --clock build/eco/layout/reports/clock_report/clock.rpt --def build/eco/layout/final.def --breakdown runs/power/eco-1.2.2.rpt

=============================================  ======================  ======================
figure                                         1.2.2 base              1.2.2 ECO             
=============================================  ======================  ======================
sign-off verdict                               PASS, 29 checks passed  PASS, 29 checks passed
power, typical, workload (mW)                  92.53                   92.55
power by group: clock network                  49.985                  49.998
power by group:   clock buffers and inverters  12.309                  12.309
power by group:   clock gates                  0.934                   0.935
power by group:   clock wires                  11.202                  11.210
power by group:   register clock pins          25.539                  25.544
power by group: register internal, otherwise   17.258                  17.251
power by group: register outputs, switching    2.165                   2.167
power by group: combinational logic            20.534                  20.538
power by group:   hold and repair cells        7.278                   7.281
power by group: SRAM macros                    1.155                   1.155
power by group: spare cells                    1.397                   1.406
power by group: leakage                        0.038                   0.038
power by group: total                          92.532                  92.552
setup slack, slow, func (ns)                   +0.201                  +0.133
hold slack, slow, func (ns)                    +0.254                  +0.250
hold slack, fast, func (ns)                    +0.032                  +0.028
worst setup / hold, every mode (ns)            +0.201 / +0.032         +0.133 / +0.028
cells from synthesis                           118,697                 118,757
registers                                      22,415                  22,434
placed cells (no fill)                         146,628                 146,628
cells in the DEF (fill included)               326,672                 326,672
hold cells (hold*)                             2,608                   2,608
cell area (mm2)                                2.6499                  2.6499
utilization (%)                                68.19                   68.19
wire length (m)                                9.759                   9.779
vias                                           1,178,324               1,178,905
clk_core insertion, slow (ns)                  2.605                   2.605
macro lead, slow (ns)                          1.037 to 1.295          1.050 to 1.295
macro lead, fast (ns)                          0.400 to 0.540          0.402 to 0.540
static IR drop, worst rail (%)                 0.188                   0.188
lines / branches covered (%)                   99.2 / 97.2             99.2 / 97.4
mutants caught, all / control (%)              93 / 90                 87 / 80
cycles a pixel (bench)                         30.000                  30.000
=============================================  ======================  ======================
