# Registers that the patch renames, as patterns of the patched netlist's
# names and the released names that they stand for (Python regular
# expressions). The divider's stage registers moved into their generate
# blocks, since one array written on 16 gated clocks is no longer a set of
# plain registers to every reader.
^(u_dose\.u_divider\.)gen_step\[(\d+)\]\.(remainder_q|divisor_q)\[(\d+)\](.*)$	\1\3[\2][\4]\5
^(u_dose\.u_divider\.)gen_step\[(\d+)\]\.saturate_q(\$.*)$	\1saturate_q[\2]\3
