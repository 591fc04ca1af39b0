# Register names for the comparison with the RTL (sourced by ORFS synthesis after elaboration)
#
# Synthesis merges the write ports of unpacked arrays into wide ports and then widens the words
# (count_q[16] of 5 bits became count_q[0..1] of 40 bits), so the registers lost the array index
# that the RTL gives them. Mapping the arrays to registers here, one word per index, before any
# port sharing, keeps the RTL's names (u_assign.count_q[6] bit 2), as a reading of the RTL does.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
