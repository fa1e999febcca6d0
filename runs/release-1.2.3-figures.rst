.. Written by scripts/release_figures.py from the files named in its command; do not edit.
.. Command: scripts/release_figures.py --column '1.2.3 base' --report build/signoff/rxd/report.json --clock build/rxd/reports/clock_report/clock.rpt --def build/rxd/final.def --breakdown runs/power/base-1.2.3.rpt --column '1.2.3 ECO' --report build/eco/tree/build/signoff/rxd_eco/report.json --clock build/eco/layout/reports/clock_report/clock.rpt --def build/eco/layout/final.def --breakdown -

=============================================  ======================  ======================
figure                                         1.2.3 base              1.2.3 ECO             
=============================================  ======================  ======================
sign-off verdict                               PASS, 29 checks passed  PASS, 29 checks passed
power, typical, workload (mW)                  97.78                   97.79
power by group: clock network                  54.747                  not made
power by group:   clock buffers and inverters  12.349                  not made
power by group:   clock gates                  0.935                   not made
power by group:   clock wires                  11.959                  not made
power by group:   register clock pins          29.504                  not made
power by group: register internal, otherwise   17.267                  not made
power by group: register outputs, switching    2.323                   not made
power by group: combinational logic            20.856                  not made
power by group:   hold and repair cells        6.894                   not made
power by group: SRAM macros                    1.156                   not made
power by group: spare cells                    1.389                   not made
power by group: leakage                        0.038                   not made
power by group: total                          97.776                  not made
setup slack, slow, func (ns)                   +0.325                  +0.206
hold slack, slow, func (ns)                    +0.290                  +0.290
hold slack, fast, func (ns)                    +0.074                  +0.074
worst setup / hold, every mode (ns)            +0.325 / +0.074         +0.206 / +0.074
cells from synthesis                           126,390                 126,390
registers                                      23,123                  23,142
placed cells (no fill)                         154,135                 154,135
cells in the DEF (fill included)               327,836                 327,836
hold cells (hold*)                             3,285                   3,285
cell area (mm2)                                2.7450                  2.7450
utilization (%)                                69.68                   69.68
wire length (m)                                9.682                   9.701
vias                                           1,229,557               1,230,203
clk_core insertion, slow (ns)                  2.564                   2.564
macro lead, slow (ns)                          1.017 to 1.306          1.017 to 1.306
macro lead, fast (ns)                          0.399 to 0.499          0.399 to 0.499
static IR drop, worst rail (%)                 0.098                   0.098
lines / branches covered (%)                   99.3 / 97.5             99.3 / 97.6
mutants caught, all / control (%)              87 / 85                 87 / 80
cycles a pixel (bench)                         30.000                  30.000
=============================================  ======================  ======================
