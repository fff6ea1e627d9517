# Spare gates of the TIE bit, in the names of revision A's registers and ports.
# name         function  inputs                                                   output
# FINAL METRICS OF SLOTS 0 AND 1
differ_0       xor2      A=q:u_pruner.metric[0] B=q:u_pruner.metric[17]
differ_1       xor2      A=q:u_pruner.metric[1] B=q:u_pruner.metric[18]
differ_2       xor2      A=q:u_pruner.metric[2] B=q:u_pruner.metric[19]
differ_3       xor2      A=q:u_pruner.metric[3] B=q:u_pruner.metric[20]
differ_4       xor2      A=q:u_pruner.metric[4] B=q:u_pruner.metric[21]
differ_5       xor2      A=q:u_pruner.metric[5] B=q:u_pruner.metric[22]
differ_6       xor2      A=q:u_pruner.metric[6] B=q:u_pruner.metric[23]
differ_7       xor2      A=q:u_pruner.metric[7] B=q:u_pruner.metric[24]
differ_8       xor2      A=q:u_pruner.metric[8] B=q:u_pruner.metric[25]
differ_9       xor2      A=q:u_pruner.metric[9] B=q:u_pruner.metric[26]
differ_10      xor2      A=q:u_pruner.metric[10] B=q:u_pruner.metric[27]
differ_11      xor2      A=q:u_pruner.metric[11] B=q:u_pruner.metric[28]
differ_12      xor2      A=q:u_pruner.metric[12] B=q:u_pruner.metric[29]
differ_13      xor2      A=q:u_pruner.metric[13] B=q:u_pruner.metric[30]
differ_14      xor2      A=q:u_pruner.metric[14] B=q:u_pruner.metric[31]
differ_15      xor2      A=q:u_pruner.metric[15] B=q:u_pruner.metric[32]
differ_16      xor2      A=q:u_pruner.metric[16] B=q:u_pruner.metric[33]
same_0         nor2      A=g:differ_0 B=g:differ_1
same_1         nor2      A=g:differ_2 B=g:differ_3
same_2         nor2      A=g:differ_4 B=g:differ_5
same_3         nor2      A=g:differ_6 B=g:differ_7
same_4         nor2      A=g:differ_8 B=g:differ_9
same_5         nor2      A=g:differ_10 B=g:differ_11
same_6         nor2      A=g:differ_12 B=g:differ_13
same_7         nor2      A=g:differ_14 B=g:differ_15
differ_lo_0    nand2     A=g:same_0 B=g:same_1
differ_lo_1    nand2     A=g:same_2 B=g:same_3
differ_lo_2    nand2     A=g:same_4 B=g:same_5
differ_lo_3    nand2     A=g:same_6 B=g:same_7
same_lo_0      nor2      A=g:differ_lo_0 B=g:differ_lo_1
same_lo_1      nor2      A=g:differ_lo_2 B=g:differ_lo_3
differ_lo      nand2     A=g:same_lo_0 B=g:same_lo_1
same_all       nor2      A=g:differ_lo B=g:differ_16
tie_now_n      nand2     A=g:same_all B=q:u_pruner.slot_valid[1]
tie_now        inv       A=g:tie_now_n

# HELD WITH THE DONE STROBE
tie_load       mux2      S=q:u_cdc.cw_done_d A0=g:tie_hold A1=g:tie_now
tie_hold       flop:clk  D=g:tie_load RESET_B=reset:u_cdc.metric_hold[0] register=u_cdc.tie_hold

# STATUS WRITE
# write_reg_q resets to 7 (no register), so synthesis keeps it as its complement: its flops
# read 1 where the register's bit is 0. STATUS is register 2: bits 2 and 0 low, bit 1 high.
status_low_n   nand2     A=qbar:u_ahb_regs.write_reg_q[2] B=qbar:u_ahb_regs.write_reg_q[0]
status_word    nor2      A=qbar:u_ahb_regs.write_reg_q[1] B=g:status_low_n
status_hit_n   nand2     A=q:u_ahb_regs.write_pending_q B=g:status_word
write_status   inv       A=g:status_hit_n

# DONE EVENT
done_flip      xor2      A=q:u_cdc.u_done_sync.q B=q:u_cdc.done_prev
settle_low     nor2      A=q:u_cdc.settle[1] B=q:u_cdc.settle[0]
unsettled      nand2     A=g:settle_low B=q:u_cdc.settle[2]
tie_flip_n     nand2     A=g:done_flip B=g:tie_hold
tie_set        nor2      A=g:unsettled B=g:tie_flip_n

# TIE BIT
# hwdata[4] is unread in revision A and has no input buffer: two spare inverters give it one.
hwdata4_n      port_inv  A=rawport:hwdata[4]
hwdata4        inv       A=g:hwdata4_n
tie_keep       a21oi     A1=g:write_status A2=g:hwdata4 B1=qn:tie_q
tie_next_n     nor2      A=g:tie_keep B=g:tie_set
tie_next       inv       A=g:tie_next_n
tie_q          flop:hclk D=g:tie_next RESET_B=reset:u_ahb_regs.done_q register=u_ahb_regs.tie_q

# STATUS READ
high_0         nor2      A=port:haddr[11] B=port:haddr[10]
high_1         nor2      A=port:haddr[9] B=port:haddr[8]
high_2         nor2      A=port:haddr[7] B=port:haddr[6]
high_3         nor2      A=port:haddr[5] B=port:haddr[4]
read_low       nor2      A=port:haddr[2] B=port:hwrite
high_n_0       nand2     A=g:high_0 B=g:high_1
high_n_1       nand2     A=g:high_2 B=g:high_3
high_zero      nor2      A=g:high_n_0 B=g:high_n_1
word_n         nand2     A=g:read_low B=port:haddr[3]
select_n       nand2     A=port:hsel B=port:hready
active_n       nand2     A=port:htrans[1] B=g:high_zero
status_read    nor2      A=g:word_n B=g:select_n
tie_read       mux2      S=g:write_status A0=g:tie_q A1=g:tie_next
tie_read_n     nand2     A=g:status_read B=g:tie_read
tie_word       nor2      A=g:tie_read_n B=g:active_n
read_bit_n     nor2      A=d:u_ahb_regs.hrdata_q[4] B=g:tie_word
read_bit       inv       A=g:read_bit_n                                           -> d:u_ahb_regs.hrdata_q[4]
