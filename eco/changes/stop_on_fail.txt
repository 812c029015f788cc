# Stop on fail (release 1.1): the 49 cells that its layout script added to release 1.0's database

# registers
flop   u_regs.stop_enable_q
flop   u_regs.fail_seen_q
flop   u_regs.stopped_q

# tap buffers on start nets with several new loads
buf    eco_tap_addr2
buf    eco_tap_addr3
buf    eco_tap_addr4
buf    eco_tap_addr5
buf    eco_tap_wait3
buf    eco_tap_write

# gates
nor4   eco_addr_high0
nor4   eco_addr_high1
nor2   eco_addr_high2
and3   eco_addr_high
nor2   eco_addr_aligned
nor2   eco_addr_stop
and4   eco_sel_stop
nor3   eco_addr_status
and3   eco_sel_status
xor2   eco_request_new
nor4   eco_window_idle
and2   eco_request
or4    eco_active
inv    eco_idle
inv    eco_no_window
inv    eco_read
and2   eco_stop_answer
nand2  eco_write_busy
nand2  eco_stop_error
mux2   eco_error1
nor2b  eco_error0
and3   eco_stop_value
mux2   eco_rdata0
and3   eco_stopped_value
nor2   eco_status_answer
and2   eco_status_stopped
or2    eco_rdata7
and4   eco_stop_access
and2   eco_stop_allowed
and2   eco_stop_write
mux2   eco_stop_next
or2    eco_fail_low
or2    eco_fail_high
or2    eco_fail_any
inv    eco_not_stopped
and3   eco_stop_request
or2    eco_abort
inv    eco_no_start
or2    eco_stopped_hold
and2   eco_stopped_next
