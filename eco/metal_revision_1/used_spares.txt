# Spare cells used by metal revision 1 (specification, section 12.4)
spare_26_flop0
spare_26_nand0
spare_26_or0
spare_26_inv0
spare_26_and0
spare_26_nor0
spare_26_mux0
spare_17_nand0
spare_17_inv0
spare_17_nor0
spare_17_mux0
