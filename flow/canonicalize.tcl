# Register arrays as named flops
# The memory passes would otherwise widen the shift-register arrays (list_power 8x32 into
# 2x128, for one) and rename their flops, and sign-off's RTL comparison could pair none of
# them with the RTL's registers.
memory_collect
memory_map
