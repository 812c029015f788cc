# ELEMENTS counted at the flash ports, in spare cells of the released netlist
#
# The count's increment enable (the inverted enable _11800_, driven by _30316_ from the template
# queue's pop) is driven instead from the last command stage before the ports: a valid command to
# at least one bank, of an element whose index parity differs from the count's, not cut by an abort.

# existing signals: a register's pin, or a net by name
set existing {
  valid    {register u_scheduler.stage_valid[2] Q}
  bank8    {register u_scheduler.stage_banks[8] Q}
  bank9    {register u_scheduler.stage_banks[9] Q}
  bank10   {register u_scheduler.stage_banks[10] Q}
  bank11   {register u_scheduler.stage_banks[11] Q}
  element0 {register u_scheduler.stage_element[14] Q}
  count0   {register u_decoder.element_count[0] Q}
  abort    {register u_regs.test_abort_q Q}
  enable_n {net _11800_}
}

# driver pins that leave their nets, with the net each must drive today
set cuts {
  _30316_ Y _11800_
}

# spare cells in order: type, then pins and signals, the output last
set cells {
  nor2  {A bank8 B bank9 Y banks_low_idle}
  nor2  {A bank10 B bank11 Y banks_high_idle}
  and2  {A banks_low_idle B banks_high_idle X no_bank}
  xor2  {A element0 B count0 X counted}
  nor3  {A no_bank B counted C abort Y first_command}
  nand2 {A first_command B valid Y enable_n}
}
