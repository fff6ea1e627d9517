# Spare gates of the LLR port change, in the names of revision A's registers and ports.
# name         function  inputs                                                   output
# READY THRESHOLD
occ_low_n      nor2      A=d:u_ingest.occupancy[1] B=d:u_ingest.occupancy[0]
occ_low        inv       A=g:occ_low_n
occ_ok         a21oi     A1=d:u_ingest.occupancy[2] A2=g:occ_low B1=d:u_ingest.occupancy[3]

# STOP TAIL
ready_n        inv       A=q:u_ingest.ready_q
stop_hold      nor2      A=q:u_cdc.u_run_sync.q B=g:ready_n
ready_keep_n   nand2     A=d:u_ingest.ready_q B=g:occ_ok
ready_next     nor2      A=g:ready_keep_n B=g:stop_hold                          -> d:u_ingest.ready_q

# READY OF THE CYCLE BEFORE
ready_prev_q   flop:clk  D=tap:u_ingest.ready_q RESET_B=reset:u_ingest.ready_q register=u_ingest.ready_prev_q -> move:u_ingest.ready_q

# GRANT OF THE TAKE
ready_run_prev_q flop:clk D=q:u_ingest.ready_run_q RESET_B=reset:u_ingest.ready_run_q register=u_ingest.ready_run_prev_q -> d:u_ingest.beat_run_q
