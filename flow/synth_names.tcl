# Samoa-RCE register names

# Map register arrays to flops before memory_share and opt_mem_widen merge an array's ports into wide words,
# because the flops of a widened array carry the names of other RTL bits and the rtl check pairs by name
memory_collect
memory_map

# Keep state registers in their RTL encoding
setattr -set fsm_encoding {"none"} {t:$*dff*} {%co:+[Q]} w:* %i
