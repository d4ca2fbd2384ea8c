# ----------------------------------------------------------------------------
# registers.txt  Registers that the RTL patch adds or changes
# ----------------------------------------------------------------------------

# kind     register (* is the only wildcard)       reason
new        u_axil_regs.write_data[26]              write data register widened to bit 26
new        u_axil_regs.layer_signed_out            register field LAYER[26]
new        u_axil_regs.cfg_signed_out              core's copy of the field, taken on command accept
new        u_requantizer.negative                  result stage flag of a negative signed result
new        u_requantizer.negative_value[*]         result stage magnitude bits of a negative signed result
new        u_requantizer.g_byte[*].value[7]        byte registers widened to eight bits for the sign
changed    u_requantizer.g_byte[*].value[*]        low seven bits take the OR of both result registers
changed    u_requantizer.rq_data[7]                sign bit of byte 0 from its byte register, constant before
changed    u_requantizer.rq_data[15]               sign bit of byte 1 from its byte register, constant before
changed    u_requantizer.rq_data[23]               sign bit of byte 2 from its byte register, constant before
changed    u_requantizer.rq_data[31]               sign bit of byte 3 from its byte register, constant before
changed    u_requantizer.rq_data[39]               sign bit of byte 4 from its byte register, constant before
changed    u_requantizer.rq_data[47]               sign bit of byte 5 from its byte register, constant before
changed    u_requantizer.rq_data[55]               sign bit of byte 6 from its byte register, constant before
changed    u_requantizer.rq_data[63]               sign bit of byte 7 from its byte register, constant before
changed    u_axil_regs.s_axil_rdata[26]            LAYER readback carries bit 26
