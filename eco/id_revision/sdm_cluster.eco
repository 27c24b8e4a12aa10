# bit 0 of the read data: cleared while the ID word is read
use spare_g50_oa21 as eco_id_bit0
disconnect spare_g50_oa21/A1
connect net1455 spare_g50_oa21/A1
disconnect spare_g50_oa21/B
connect _06358_ spare_g50_oa21/B
disconnect rebuffer5197/A
connect eco_id_bit0 rebuffer5197/A

# bit 1, carried inverted to its port buffer: set while the ID word is read
use spare_g50_ao21 as eco_id_bit1_n
disconnect spare_g50_ao21/A1
connect _06279_ spare_g50_ao21/A1
disconnect spare_g50_ao21/A2
connect _06358_ spare_g50_ao21/A2
disconnect rebuffer5189/A
connect eco_id_bit1_n rebuffer5189/A
