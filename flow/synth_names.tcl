# Register names kept word by word

# Unpacked arrays come from read_slang as memories, and the memory pass of synth would merge
# adjacent words into wide ones and name the flops after the merged word. Mapping them here,
# without widening and with each read register left as it is, keeps every RTL word on its own
# flops under the RTL's name.
yosys proc
yosys memory -nowiden -nordff
yosys opt_clean
