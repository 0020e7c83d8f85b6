`verilator_config
// one model of the partition serves all eight copies
no_inline -module "txs_preeq"
