# Routing settings

# Global-route repair at this size takes longer than the tree stage's own repair, so it is left out.
export SKIP_INCREMENTAL_REPAIR = 1
