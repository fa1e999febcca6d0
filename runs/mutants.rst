==========================
First mutant draw
==========================

Sign-off drew mutants for the first time once every bench run passed
(``signoff run signoff/rxd.toml --only mutants -j 6``, on the RTL of commit
91c3742, 407 s). The bench caught 29 of the 30 mutants drawn over all modules
(one more was proved equivalent), and 16 of the 20 drawn in control logic,
against bars of 85% and 70%.

Survivors
=========

============================================================  ==========================================
Mutant                                                        Why the bench misses it
============================================================  ==========================================
``u_lane.fma_result[23]`` stuck at 0 in the q test            Only a q whose exponent field is odd and
(``fma_result[30:23] >= 8'd147``)                             exactly at the 2^20 boundary shows it; the
                                                              singular cases give q far above the limit
``u_input.port_valid_q`` never reset                          The push also needs ``ready_last_q``, which
                                                              is reset, so the first word after reset is
                                                              never taken from the capture flop
``u_input.ready_last_q`` never reset                          The mirror case: ``port_valid_q`` is reset
``u_lane.current_q`` never reset (lane 3)                     The context select is rewritten by the first
                                                              load after reset, before any result leaves
``u_write_flush.release_q``, ``!peer_acknowledge`` stuck at   A stale acknowledge after a reset in the
1                                                             release state is needed, which no run makes
============================================================  ==========================================

The two reset mutants of the input unit change nothing that the ports can
show, since each register masks the other's reset state, and the lane's
context select is rewritten before use. The q boundary and the release state
each need a directed test that the bench does not have yet: a window whose q
lands in [2^20, 2^21) with an odd exponent, and rst_core_n asserted while the
core side waits for the memory side's acknowledge to fall. Both are open.
