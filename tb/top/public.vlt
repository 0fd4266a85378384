`verilator_config
// domain resets, read by the reset tests
public_flat_rd -module "rimini_top" -var "rst_*"
// free space of every buffer, sampled by the rate test for the peak occupancy
public_flat_rd -module "ingress_buffer" -var "wr_free_words"
public_flat_rd -module "egress_buffer" -var "free_words"
// scheduler ageing and reservation, read by the scheduler cases to show that a case was reached
public_flat_rd -module "core" -var "aged_valid"
public_flat_rd -module "core" -var "res_holder"
// register bridges and unit reset copies, read by the first-cycle reset tests
public_flat_rd -module "reg_cdc" -var "target_reset_sync"
public_flat_rd -module "reg_cdc" -var "s_read"
public_flat_rd -module "reg_cdc" -var "t_read"
public_flat_rd -module "reg_cdc" -var "rst_tgt"
public_flat_rd -module "reset_copy" -var "held"
// control port state, read by the link first-cycle tests to place a read's readiness check
public_flat_rd -module "ctrl_port" -var "state"
// Ethernet policer: the time count, which the policing tests may set to jump
// time, and the probes of each decision and register landing
public_flat_rw -module "eth_policer" -var "time_count"
public_flat_rd -module "eth_policer" -var "probe_*"
