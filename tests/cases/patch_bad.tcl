# A patch with three faults for the patch check: a connection to a net that
# does not exist, a pin on the wrong net and a removed cell that stands
patch_cell patch_start_free0 NAND3x1_ASAP7_75t_SL [list A no_such_net B [pin_net patch_start_free1 B] C [pin_net patch_start_free1 C] Y patch_start_free0_out]
patch_pin patch_start_ready_low A patch_start_ready_high_out
patch_remove patch_start_ready_high
