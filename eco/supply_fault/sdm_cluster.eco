# ID 0x5D40_0002
# Bit 0 of the read data is cleared while the ID word is read.
use spare_g50_oa21 as eco_id_bit0
disconnect spare_g50_oa21/A1
connect net1455 spare_g50_oa21/A1
disconnect spare_g50_oa21/B
connect _06358_ spare_g50_oa21/B
disconnect rebuffer5197/A
connect eco_id_bit0 rebuffer5197/A

# Bit 1 is carried inverted to its port buffer, and is set while the ID word is read.
use spare_g50_ao21 as eco_id_bit1_n
disconnect spare_g50_ao21/A1
connect _06279_ spare_g50_ao21/A1
disconnect spare_g50_ao21/A2
connect _06358_ spare_g50_ao21/A2
disconnect rebuffer5189/A
connect eco_id_bit1_n rebuffer5189/A

# PWDATA[9]
# The port was unread in release 1.1, and its pin lies at the south-east corner, 400 um from the register file.
# Spare buffers of the east strip and the middle channel carry it there, one every 60 to 80 um.
use spare_g13_buf as eco_pwdata9_0
disconnect spare_g13_buf/A
connect apb_pwdata[9] spare_g13_buf/A

use spare_g15_buf as eco_pwdata9_1
disconnect spare_g15_buf/A
connect eco_pwdata9_0 spare_g15_buf/A

use spare_g17_buf as eco_pwdata9_2
disconnect spare_g17_buf/A
connect eco_pwdata9_1 spare_g17_buf/A

use spare_g19_buf as eco_pwdata9_3
disconnect spare_g19_buf/A
connect eco_pwdata9_2 spare_g19_buf/A

use spare_g52_buf as eco_pwdata9
disconnect spare_g52_buf/A
connect eco_pwdata9_3 spare_g52_buf/A

# CLEAR
# A write to PWR_STATUS with bit 9 at 1: the write access (net8548) and bit 9, then the word address 1
# (_06198_ is its complement, at the OR gate ahead of its buffers, which keeps its wire on M1 to M3).
use spare_g50_nand2 as eco_clear_n
disconnect spare_g50_nand2/A
connect net8548 spare_g50_nand2/A
disconnect spare_g50_nand2/B
connect eco_pwdata9 spare_g50_nand2/B

use spare_g49_nor2 as eco_clear
disconnect spare_g49_nor2/A
connect eco_clear_n spare_g49_nor2/A
disconnect spare_g49_nor2/B
connect _06198_ spare_g49_nor2/B

# FLAG
# D = entry | (flag & ~clear), with the flop's inverted output: the OA21 gives (QN | clear) & ~entry, where _09603_
# is the sequencer's own complement of the move into SHUT. Clock from the APB leaf beside the group, reset from the
# register file's reset, which scan_mode takes straight from apb_rst_n like the register file's.
use spare_g49_dffr as eco_supply_fault_n
disconnect spare_g49_dffr/CLK
connect clknet_leaf_0_apb_clk spare_g49_dffr/CLK
disconnect spare_g49_dffr/RESETN
connect _06202_ spare_g49_dffr/RESETN

use spare_g49_oa21 as eco_flag_hold_n
disconnect spare_g49_oa21/A1
connect eco_supply_fault_n spare_g49_oa21/A1
disconnect spare_g49_oa21/A2
connect eco_clear spare_g49_oa21/A2
disconnect spare_g49_oa21/B
connect _09603_ spare_g49_oa21/B

use spare_g49_inv0 as eco_flag_next
disconnect spare_g49_inv0/A
connect eco_flag_hold_n spare_g49_inv0/A
disconnect spare_g49_dffr/D
connect eco_flag_next spare_g49_dffr/D

# READ
# Bit 9 of the read data takes the flag while word 1 is read: the read access (net4311) and the flag at word
# address 1, ORed into the old bit 9 (net1486) ahead of its port buffers.
use spare_g50_nor2 as eco_flag_word1
disconnect spare_g50_nor2/A
connect eco_supply_fault_n spare_g50_nor2/A
disconnect spare_g50_nor2/B
connect _06198_ spare_g50_nor2/B

use spare_g51_ao21 as eco_prdata9
disconnect spare_g51_ao21/A1
connect net4311 spare_g51_ao21/A1
disconnect spare_g51_ao21/A2
connect eco_flag_word1 spare_g51_ao21/A2
disconnect spare_g51_ao21/B
connect net1486 spare_g51_ao21/B
disconnect rebuffer5231/A
connect eco_prdata9 rebuffer5231/A
