.. Written by scripts/release_figures.py from the files named in its command; do not edit.
.. Command: scripts/release_figures.py --column '1.2.1 base' --report build/signoff/rxd/report.json --clock build/rxd/reports/clock_report/clock.rpt --def build/rxd/final.def --breakdown runs/power/base-1.2.1.rpt --column '1.2.1 ECO' --report build/eco/tree/build/signoff/rxd_eco/report.json --clock build/eco/layout/reports/clock_report/clock.rpt --def build/eco/layout/final.def --breakdown runs/power/eco-1.2.1.rpt

=============================================  ======================  ======================
figure                                         1.2.1 base              1.2.1 ECO             
=============================================  ======================  ======================
sign-off verdict                               PASS, 29 checks passed  PASS, 29 checks passed
power, typical, workload (mW)                  82.71                   82.73
power by group: clock network                  39.852                  39.862
power by group:   clock buffers and inverters  9.768                   9.768
power by group:   clock gates                  0.988                   0.988
power by group:   clock wires                  9.697                   9.702
power by group:   register clock pins          19.399                  19.404
power by group: register internal, otherwise   18.247                  18.239
power by group: register outputs, switching    2.240                   2.242
power by group: combinational logic            19.788                  19.792
power by group:   hold and repair cells        7.431                   7.432
power by group: SRAM macros                    1.156                   1.156
power by group: spare cells                    1.391                   1.401
power by group: leakage                        0.036                   0.036
power by group: total                          82.710                  82.729
setup slack, slow, func (ns)                   +0.153                  +0.086
hold slack, slow, func (ns)                    +0.296                  +0.296
hold slack, fast, func (ns)                    +0.035                  +0.038
worst setup / hold, every mode (ns)            +0.153 / +0.035         +0.086 / +0.038
cells from synthesis                           106,829                 106,792
registers                                      22,127                  22,146
placed cells (no fill)                         134,240                 134,240
cells in the DEF (fill included)               316,297                 316,297
hold cells (hold*)                             3,099                   3,099
cell area (mm2)                                2.5202                  2.5202
utilization (%)                                66.16                   66.16
wire length (m)                                9.175                   9.194
vias                                           1,092,724               1,093,370
clk_core insertion, slow (ns)                  2.582                   2.583
macro lead, slow (ns)                          1.032 to 1.295          1.047 to 1.293
macro lead, fast (ns)                          0.417 to 0.503          0.417 to 0.502
static IR drop, worst rail (%)                 0.097                   0.097
lines / branches covered (%)                   99.2 / 98.1             99.2 / 98.2
mutants caught, all / control (%)              97 / 85                 87 / 80
cycles a pixel (bench)                         30.000                  30.000
=============================================  ======================  ======================
