export PLATFORM = ihp-sg13g2

# Same cells as the flow platform, in its order.
export DONT_USE_CELLS += \
sg13g2_lgcp_1 \
sg13g2_sighold \
sg13g2_slgcp_1 \
sg13g2_dfrbp_2

export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2
