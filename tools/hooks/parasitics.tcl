# Wire estimates, tool step

# Have placement and global-route estimates foretell the extraction. By the
# platform's per-layer values alone, the die's long clock wires came out
# half as slow again as extracted, and hold repair padded for that.
set_extraction_rules_file $::env(EXTRACTION_RULES)
