# The router foretells the extraction from the kit's OpenRCX rules, taking
# each wire's neighbours from the global route's use of the tracks beside it.
# This must come after the stage's last set_wire_rc and set_layer_rc, since
# either of them returns the estimate to fixed values per length.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
