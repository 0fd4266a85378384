`verilator_config
// domain resets, read by the reset tests
public_flat_rd -module "rimini_top" -var "rst_*"
// free space of every buffer, sampled by the rate test for the peak occupancy
public_flat_rd -module "ingress_buffer" -var "wr_free_words"
public_flat_rd -module "egress_buffer" -var "free_words"
