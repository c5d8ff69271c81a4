`verilator_config
// Rate counter words of the netlist, read by the bench over VPI
public_flat_rd -module "rate_block_view" -var "memory"
