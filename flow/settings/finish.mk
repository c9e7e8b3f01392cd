# Finishing settings

# The SRAM GDS files of the kit are empty, so the merge must accept them.
export GDS_ALLOW_EMPTY = fake.*
