# ELEMENTS counted at the flash ports: the six gates that make the new increment enable of u_decoder.element_count

nor2   eco_banks_low_idle
nor2   eco_banks_high_idle
and2   eco_no_bank
xor2   eco_counted
nor3   eco_first_command
nand2  eco_element_started_n
