# Wire estimates from the extraction rules
set_extraction_rules_file $::env(RCX_RULES)
