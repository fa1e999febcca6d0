.. Written by scripts/release_figures.py from the files named in its command; do not edit.
.. Command: scripts/release_figures.py --column '1.2.3 base' --report build/signoff/rxd/report.json --clock build/rxd/reports/clock_report/clock.rpt --def build/rxd/final.def --breakdown runs/power/base-1.2.3.rpt

=============================================  ======================
figure                                         1.2.3 base            
=============================================  ======================
sign-off verdict                               PASS, 29 checks passed
power, typical, workload (mW)                  97.78
power by group: clock network                  54.747
power by group:   clock buffers and inverters  12.349
power by group:   clock gates                  0.935
power by group:   clock wires                  11.959
power by group:   register clock pins          29.504
power by group: register internal, otherwise   17.267
power by group: register outputs, switching    2.323
power by group: combinational logic            20.856
power by group:   hold and repair cells        6.894
power by group: SRAM macros                    1.156
power by group: spare cells                    1.389
power by group: leakage                        0.038
power by group: total                          97.776
setup slack, slow, func (ns)                   +0.325
hold slack, slow, func (ns)                    +0.290
hold slack, fast, func (ns)                    +0.074
worst setup / hold, every mode (ns)            +0.325 / +0.074
cells from synthesis                           126,390
registers                                      23,123
placed cells (no fill)                         154,135
cells in the DEF (fill included)               327,836
hold cells (hold*)                             3,285
cell area (mm2)                                2.7450
utilization (%)                                69.68
wire length (m)                                9.682
vias                                           1,229,557
clk_core insertion, slow (ns)                  2.564
macro lead, slow (ns)                          1.017 to 1.306
macro lead, fast (ns)                          0.399 to 0.499
static IR drop, worst rail (%)                 0.098
lines / branches covered (%)                   99.3 / 97.5
mutants caught, all / control (%)              87 / 85
cycles a pixel (bench)                         30.000
=============================================  ======================
