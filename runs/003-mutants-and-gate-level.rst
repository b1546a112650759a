Mutants, scan shift and four-state runs
=======================================

The first mutant run of the sign-off command (16 lanes) caught enough
mutants but left six survivors. At 12 lanes, with the same tests, the
survivors were numbers 7, 24, 28, 100 and 110.

====  ======================================================  ==========================================
No.   Mutant                                                  Outcome
====  ======================================================  ==========================================
7     ``u_conv.u_collector.sum_even_q[2]`` stuck at 0         Caught after adding a tile whose every
                                                              accumulator is 0x8004 with an even quotient
100   dose exposure-buffer theta shift stuck at 0             Caught after two groups of different theta
                                                              enter under ``out_ready`` stalls
24    ``release_stage_q`` stuck at 1                          Keeps a clock gate open; no port shows it
28    convolver ``busy`` stuck at 1                           Keeps a clock gate open; no port shows it
110   reset value of ``density_active_q``                     One extra tile-store clock after reset
====  ======================================================  ==========================================

The three that remain change power, not function. The convolver's own bench
catches 24 and 28 through its idle-gate check, which the sign-off command
does not count. With the new cases the run caught 28 of 30 mutants and 18 of
20 in control logic, and coverage was 100% of lines and branches (commit
472fe64).

The first scan shift simulation of the placed netlist failed on all 12
chains, with ``scan_out`` unknown throughout. Synthesis ties the test enable
of the 2,304 clock gates it infers low, so 15,172 of 15,473 scan flops stayed
still during shift. The scan swap stage now connects every gate's test enable
to ``scan_en``. The first four-state run showed ``out_kind`` unknown for 19
cycles after reset, because its register had no reset. It is reset now.
Both fixes are in commit f22ca73.
