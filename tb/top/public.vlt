`verilator_config
// domain resets, read by the reset tests
public_flat_rd -module "rimini_top" -var "rst_*"
