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
show: the synchronized reset covers at least two clk_core edges, during which
``ready_last_q`` loads the reset ``ready_q``, and ``port_valid_q`` is read only
through it. The lane's context select is only used relative to itself, and
both contexts' side bits are reset. They differ only with test_mode high,
which bypasses the reset synchronizers.

The other two got tests. The singular run now repeats the windows whose q
lies just inside and just outside 2^20 in every lane, and reset_core checks
that pix_ready stays low for the fewest edges that the flush takes after
rst_core_n. The same draw then gave 30 of 30 caught overall (one proved
equivalent) and 17 of 20 in control logic, on the testbench of commit
e6878e2.

Coverage over all runs (``--only coverage``) is 98.85% of lines (687 of 695)
and 96.91% of branches (251 of 259). Two exclusions with their reasons stand
in the sign-off configuration. Two reachable gaps are left without one: the
true sign of a linear column-sum difference that overflows, which needs a
generated strip with -512 and +511 in alternate window widths, and the
multiply-add's NaN, infinity and overflow paths, which only an overflowing q
would reach.
