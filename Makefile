# Lysithea-RWW build

include flow/flow.mk
