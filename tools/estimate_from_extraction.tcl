# Hook of the clock tree stage: laypnr's estimates from the kit's extraction
# rules, in place of the layer values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
