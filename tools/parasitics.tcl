# Wire estimates are read from the kit's extraction rules, so that placement,
# the clock tree and repair see the delays that extraction will give. With the
# flow's layer values alone the register clock pins read 0.8 ns later on
# average at the slow corner than once routed and extracted.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
