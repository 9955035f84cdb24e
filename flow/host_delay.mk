# ============================================================================
# host_delay.mk
# Output delay of the host transmit data
# ============================================================================

# A driver beside each output register and a chain of delay cells beside
# each pad, the same for all eight bits. The specification, section 8,
# derives the chain from the output window at the slow and fast corners.
export HOST_TX_DRIVE_CELL      =  sg13g2_buf_4
export HOST_TX_DELAY_CELL      =  sg13g2_dlygate4sd3_1
export HOST_TX_DELAY_STAGES    =  5
