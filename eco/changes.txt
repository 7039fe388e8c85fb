# ============================================================================
# changes.txt    Gate-level change list of release 2.2
# ============================================================================
#
# use      INSTANCE                 a spare taken into the logic; its inputs
#                                   leave the group's tie net
# cut      INSTANCE PIN NET         a 2.1 pin that leaves a 2.1 net
# connect  INSTANCE PIN NET         a pin that joins a net; a net named eco_*
#                                   is new
# register INSTANCE NAME            the RTL register that a used spare flop
#                                   holds, named as synthesis names it
#
# The flops of 2.1 drive QN, so a register's QN net carries its complement.
# The nets of the ring stage that the change reads are these.
#   _09487_  access, a frame for this node is complete
#   _09839_  access, inverted
#   _09518_  access_write, operation 0
#   _09719_  access_write, inverted
#   _18420_  status_address, inverted (address 0x41)
#   _09462_  address bits 3:2 are 0
#   _09466_  address bits 5:4 are 0
#   _04973_  address bit 0, inverted (rx_bytes[3][0] QN)
#   _04974_  address bit 1, inverted
#   _04979_  address bit 6, inverted
#   _04980_  address bit 7, inverted
#   _09504_  access_data bit 3
#   _06384_  synchronized ring reset, asserted high (sync_rst_n QN)
#   _21055_  next state of error (status bit 1) in 2.1

# ----------------------------------------------------------------------------
# Write access
# ----------------------------------------------------------------------------

use      spare_g118_nor2_0
connect  spare_g118_nor2_0        A     _09839_
connect  spare_g118_nor2_0        B     _09719_
connect  spare_g118_nor2_0        Y     eco_write_access

use      spare_g118_nand2_0
connect  spare_g118_nand2_0       A     _09487_
connect  spare_g118_nand2_0       B     _09518_
connect  spare_g118_nand2_0       Y     eco_write_access_n

# ----------------------------------------------------------------------------
# Unused address, 0x43 to 0xFF
# ----------------------------------------------------------------------------

# unused = bit 7 or (bit 6 and not (bits 5:2 = 0 and bits 1:0 /= 3))
use      spare_g102_nor2_0
connect  spare_g102_nor2_0        A     _04974_
connect  spare_g102_nor2_0        B     _04973_
connect  spare_g102_nor2_0        Y     eco_low_three

use      spare_g102_nand2_0
connect  spare_g102_nand2_0       A     _09466_
connect  spare_g102_nand2_0       B     _09462_
connect  spare_g102_nand2_0       Y     eco_middle_set

use      spare_g102_nor2_1
connect  spare_g102_nor2_1        A     eco_middle_set
connect  spare_g102_nor2_1        B     eco_low_three
connect  spare_g102_nor2_1        Y     eco_register_offset

use      spare_g118_oai21_0
connect  spare_g118_oai21_0       A1    _04979_
connect  spare_g118_oai21_0       A2    eco_register_offset
connect  spare_g118_oai21_0       B     _04980_
connect  spare_g118_oai21_0       Y     eco_unused_address

use      spare_g118_nand2_1
connect  spare_g118_nand2_1       A     eco_write_access
connect  spare_g118_nand2_1       B     eco_unused_address
connect  spare_g118_nand2_1       Y     eco_address_refused_n

# ----------------------------------------------------------------------------
# Error, status bit 1
# ----------------------------------------------------------------------------

# The error flop holds its value (QN is its complement), and its 2.1 next
# state _21055_ knows no unused address, so the refusal is added to it out
# of reset.
use      spare_g118_inv_0
connect  spare_g118_inv_0         A     _21055_
connect  spare_g118_inv_0         Y     eco_error_hold_n

use      spare_g119_oai21_0
connect  spare_g119_oai21_0       A1    eco_address_refused_n
connect  spare_g119_oai21_0       A2    _06384_
connect  spare_g119_oai21_0       B     eco_error_hold_n
connect  spare_g119_oai21_0       Y     eco_error_next

cut      u_scaling_list.u_list_registers.error$_DFFE_PP_  D  _21055_
connect  u_scaling_list.u_list_registers.error$_DFFE_PP_  D  eco_error_next

# ----------------------------------------------------------------------------
# Address error register
# ----------------------------------------------------------------------------

# Clear: a status write with data bit 3 set
use      spare_g118_nor2_1
connect  spare_g118_nor2_1        A     eco_write_access_n
connect  spare_g118_nor2_1        B     _18420_
connect  spare_g118_nor2_1        Y     eco_status_write

use      spare_g118_aoi21_0
connect  spare_g118_aoi21_0       A1    eco_status_write
connect  spare_g118_aoi21_0       A2    _09504_
connect  spare_g118_aoi21_0       B     eco_address_error_n
connect  spare_g118_aoi21_0       Y     eco_address_error_kept

use      spare_g119_inv_0
connect  spare_g119_inv_0         A     eco_address_error_kept
connect  spare_g119_inv_0         Y     eco_address_error_kept_n

# Next state: out of reset, and set or kept
use      spare_g119_aoi21_0
connect  spare_g119_aoi21_0       A1    eco_address_refused_n
connect  spare_g119_aoi21_0       A2    eco_address_error_kept_n
connect  spare_g119_aoi21_0       B     _06384_
connect  spare_g119_aoi21_0       Y     eco_address_error_next

# The one spare flop on a ring_clk leaf beside the status logic, spliced
# into chain 7 between shadow[394] and shadow[392]
use      spare_g119_sdff_1
connect  spare_g119_sdff_1        D     eco_address_error_next
connect  spare_g119_sdff_1        SI    _04863_
connect  spare_g119_sdff_1        SE    net13803
connect  spare_g119_sdff_1        QN    eco_address_error_n

# The register of the patched RTL that the flop holds, by whose name the
# equivalence check pairs it
register spare_g119_sdff_1        u_scaling_list.u_list_registers.address_error$_DFFE_PP_

# Chain 7 polarity: 640 inverting flops and this inverter shift inverted, as
# the 639 flops of 2.1 did
use      spare_g119_inv_1
connect  spare_g119_inv_1         A     eco_address_error_n
connect  spare_g119_inv_1         Y     eco_address_error

cut      u_scaling_list.u_list_registers.shadow[392]$_DFFE_PP_  SI  _04863_
connect  u_scaling_list.u_list_registers.shadow[392]$_DFFE_PP_  SI  eco_address_error

# ----------------------------------------------------------------------------
# Answer operation 6 to an unused address
# ----------------------------------------------------------------------------

# tx_bytes[2][6] is operation bit 1 of the answer. Where the new refusal
# holds, the 2.1 logic gives 0 (operation 4), so an exclusive-or sets it.
use      spare_g102_xnor2_0
connect  spare_g102_xnor2_0       A     _18383_
connect  spare_g102_xnor2_0       B     eco_address_refused_n
connect  spare_g102_xnor2_0       Y     eco_answer_refused

cut      u_scaling_list.u_ring_stage.tx_bytes[2][6]$_DFFE_PP_  D  _18383_
connect  u_scaling_list.u_ring_stage.tx_bytes[2][6]$_DFFE_PP_  D  eco_answer_refused

# ----------------------------------------------------------------------------
# Status read, bit 3
# ----------------------------------------------------------------------------

# tx_bytes[4][3] is read data bit 3. On a status read the 2.1 logic gives 0.
use      spare_g102_nand2_1
connect  spare_g102_nand2_1       A     _09487_
connect  spare_g102_nand2_1       B     _09719_
connect  spare_g102_nand2_1       Y     eco_read_access_n

use      spare_g119_nor2_0
connect  spare_g119_nor2_0        A     eco_read_access_n
connect  spare_g119_nor2_0        B     _18420_
connect  spare_g119_nor2_0        Y     eco_status_read

use      spare_g119_nand2_0
connect  spare_g119_nand2_0       A     eco_status_read
connect  spare_g119_nand2_0       B     eco_address_error
connect  spare_g119_nand2_0       Y     eco_status_bit_n

use      spare_g118_xnor2_0
connect  spare_g118_xnor2_0       A     _18572_
connect  spare_g118_xnor2_0       B     eco_status_bit_n
connect  spare_g118_xnor2_0       Y     eco_read_bit

cut      u_scaling_list.u_ring_stage.tx_bytes[4][3]$_DFFE_PP_  D  _18572_
connect  u_scaling_list.u_ring_stage.tx_bytes[4][3]$_DFFE_PP_  D  eco_read_bit
