# laypnr settings of the route stage

# Estimates foretell the extraction by the kit's rules, so that repair on
# placement and global routes does not buy SLVT for wires that extract faster.
set_extraction_rules_file $extraction_rules

# The port buffers stay through every later repair.
set_opt_config -keep_port_buffers 1
