`verilator_config

// One copy of the partition's code serves all eight instances.
no_inline -module "xp"
