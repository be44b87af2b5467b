# REVISION register at 0x02C, made from spare cells in metal only
#
# The register has no flops of its own. A read of 0x02C ORs the value into
# the read data registers (u_apb_regs.read_hold) and clears the error flag
# that the old decode sets for an unmapped address (u_apb_regs.apb_pslverr):
#
#   rev_read     = read_enable & (paddr == 0x02C)
#   read_hold[i] = old D | (rev_read & bit i of REVISION)
#   apb_pslverr  = old D & !rev_read
#
# Each bit of the value comes from the AND-OR cell of that bit. Its A2 pin
# is on the group's tie-low net for a 0, or on the output of the group's
# first inverter, whose input is tied low, for a 1. A later metal-only change
# sets another number by moving the A2 pins of the bits that change, one
# connection a bit.
#
# Existing nets are found by the logic that drives them (revision_tap in
# eco_revision.tcl), from the APB ports and the read data registers:
#   port P       the net after the input buffer of port P
#   inv X        the output of the inverter on net X
#   or X ...     the output of the OR cell on exactly these nets
#   and X ...    the output of the AND cell on these nets, * for any net
#   d R          the net on the D pin of register R

set revision_value 0x0102

set revision_taps {
  addr_low        {or {port apb_paddr[0]} {port apb_paddr[1]}}
  addr_high       {or {port apb_paddr[8]} {port apb_paddr[9]} {port apb_paddr[10]} {port apb_paddr[11]}}
  addr_off_status {or {inv {port apb_paddr[5]}} {port apb_paddr[4]} {port apb_paddr[6]} {port apb_paddr[7]}}
  addr_2_low      {inv {port apb_paddr[2]}}
  addr_3          {port apb_paddr[3]}
  read_enable     {and {inv {port apb_pwrite}} {and {port apb_psel} {port apb_penable} *} *}
  pslverr_d       {d u_apb_regs.apb_pslverr$_SDFF_PP0_}
}

# address decode and read strobe
# The decode sits next to the existing decode at the south edge (groups 0
# and 4), and the strobe's buffer in group 5, between the decode and the
# bit cells, which drives all sixteen of them and the error flag.
# spare           pins                                              function
set revision_decode {
  spare_0_nor     {A addr_low B addr_high Y rev_addr_zero}            {address bits 1:0 and 11:8 low}
  spare_4_nor     {A addr_off_status B addr_2_low Y rev_addr_block}   {address bits 7:4 are 2 and bit 2 high}
  spare_0_nand    {A rev_addr_zero B rev_addr_block Y rev_addr_n}     {not (both of the above)}
  spare_4_nand    {A addr_3 B read_enable Y rev_read_3_n}             {not (read access and address bit 3)}
  spare_5_nor     {A rev_addr_n B rev_read_3_n Y rev_read_raw}        {read of 0x02C}
  spare_5_buf0    {A rev_read_raw Y rev_read}                         {read strobe to the bit cells}
  spare_8_inv1    {A pslverr_d Y rev_pslverr_n}                       {old error flag, inverted}
  spare_8_nor     {A rev_pslverr_n B rev_read Y rev_pslverr_d}        {error flag cleared on a read of 0x02C}
}

# error flag register: its D pin moves to the new net
set revision_pslverr_register {u_apb_regs.apb_pslverr$_SDFF_PP0_}

# one AND-OR cell for each bit of the read data
# The cells are the AO21 and AO22 of the eight groups nearest the read data
# registers and the read multiplexer that drives them, each bit taken by the
# cell that makes its two wires shortest. An AO22 serves as an AO21 with its
# B2 pin on the group's "1" (the first inverter's output).
# bit  spare
set revision_bits {
  0  spare_9_ao21
  1  spare_13_ao22
  2  spare_8_ao22
  3  spare_4_ao21
  4  spare_13_ao21
  5  spare_16_ao22
  6  spare_16_ao21
  7  spare_5_ao21
  8  spare_4_ao22
  9  spare_12_ao22
  10 spare_0_ao21
  11 spare_12_ao21
  12 spare_9_ao22
  13 spare_5_ao22
  14 spare_0_ao22
  15 spare_8_ao21
}
