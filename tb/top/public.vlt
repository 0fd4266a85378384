`verilator_config
// domain resets, read by the reset tests
public_flat_rd -module "rimini_top" -var "rst_*"
// free space of every buffer, sampled by the rate test for the peak occupancy
public_flat_rd -module "ingress_buffer" -var "wr_free_words"
public_flat_rd -module "egress_buffer" -var "free_words"
// scheduler state, read by the scheduler cases to show that a case was reached
public_flat_rd -module "core" -var "aged_valid"
public_flat_rd -module "core" -var "res_holder"
public_flat_rd -module "core" -var "busy"
