.. Written by scripts/release_figures.py from the files named in its command; do not edit.
.. Command: scripts/release_figures.py --column '1.2.4 base' --report build/signoff/rxd/report.json --clock build/rxd/reports/clock_report/clock.rpt --def build/rxd/final.def --breakdown runs/power/base-1.2.4.rpt --column '1.2.4 ECO' --report build/eco/tree/build/signoff/rxd_eco/report.json --clock build/eco/layout/reports/clock_report/clock.rpt --def build/eco/layout/final.def --breakdown -

=============================================  ======================  ======================
figure                                         1.2.4 base              1.2.4 ECO             
=============================================  ======================  ======================
sign-off verdict                               PASS, 29 checks passed  PASS, 30 checks passed
power, typical, workload (mW)                  104.01                  104.03
power by group: clock network                  59.958                  not made
power by group:   clock buffers and inverters  13.105                  not made
power by group:   clock gates                  1.101                   not made
power by group:   clock wires                  13.166                  not made
power by group:   register clock pins          32.586                  not made
power by group: register internal, otherwise   17.704                  not made
power by group: register outputs, switching    2.318                   not made
power by group: combinational logic            21.440                  not made
power by group:   hold and repair cells        7.472                   not made
power by group: SRAM macros                    1.157                   not made
power by group: spare cells                    1.390                   not made
power by group: leakage                        0.042                   not made
power by group: total                          104.008                 not made
setup slack, slow, func (ns)                   +0.227                  +0.206
hold slack, slow, func (ns)                    +0.301                  +0.301
hold slack, fast, func (ns)                    +0.078                  +0.078
worst setup / hold, every mode (ns)            +0.227 / +0.078         +0.206 / +0.078
cells from synthesis                           140,459                 140,547
registers                                      24,595                  24,614
placed cells (no fill)                         172,424                 172,424
cells in the DEF (fill included)               328,270                 328,270
hold cells (hold*)                             5,577                   5,577
cell area (mm2)                                2.9905                  2.9905
utilization (%)                                73.52                   73.52
wire length (m)                                10.386                  10.406
vias                                           1,372,693               1,373,295
clk_core insertion, slow (ns)                  2.748                   2.751
macro lead, slow (ns)                          1.003 to 1.321          1.006 to 1.323
macro lead, fast (ns)                          0.410 to 0.523          0.413 to 0.525
static IR drop, worst rail (%)                 0.090                   0.090
lines / branches covered (%)                   99.4 / 97.8             99.4 / 97.9
mutants caught, all / control (%)              90 / 75                 87 / 80
cycles a pixel (bench)                         30.000                  30.000
=============================================  ======================  ======================
