# placement and global-route estimates from the same rules as the
# extraction, so that the tree and the repairs see the routed delays
set_extraction_rules_file -flow $::platform/rcx_patterns.rules
