# STATUS bit 3, CLAMPED, on release 1.2's base layers
# Planned from release 1.2's final netlist in the integration notes (Metal-only
# revision 1.3). Net names are those of that netlist; the two new registers
# take the output net names that synthesis gives the changed RTL.

# clamp event, beside the integrator's clamp decision
# _17766_ is low when the sum lies below CLAMP_LO, _17884_ when it lies above
# CLAMP_HI, and u_integrator.valid[6] marks the sum of an actuator update.
net update_valid_n
net stat_clamped_next
net stat_clamped
take spare_c091_inv_0 A=u_integrator.valid[6] Y=update_valid_n
take spare_c091_aoi21_0 A1=_17766_ A2=_17884_ B1=update_valid_n Y=stat_clamped_next
take spare_c091_sdff_0 D=stat_clamped_next CLK=clknet_leaf_186_core_clk_regs RESET_B=net12077 SCE=net17896 SCD=@u_integrator.fresh[2]_reg/SCD Q=stat_clamped
connect u_integrator.fresh[2]_reg/SCD stat_clamped

# sticky bit in the status logic
# _39444_ is the STATUS read that clears the sticky bits. Its driver is a
# weak NOR4, so it takes one new load only, beside it in cluster 103.
net stat_clamped_n
net sticky_clamped_n
net sticky_clamped_next
net u_config.sticky_clamped
take spare_c091_inv_1 A=stat_clamped Y=stat_clamped_n
take spare_c103_inv_0 A=u_config.sticky_clamped Y=sticky_clamped_n
take spare_c103_oai21_0 A1=sticky_clamped_n A2=_39444_ B1=stat_clamped_n Y=sticky_clamped_next
take spare_c103_sdff_0 D=sticky_clamped_next CLK=clknet_leaf_195_core_clk_regs RESET_B=net12043 SCE=net17824 SCD=@u_integrator.leak_part0[9]_reg/SCD Q=u_config.sticky_clamped
connect u_integrator.leak_part0[9]_reg/SCD u_config.sticky_clamped

# bit 3 of the read data
# The register word reaches mb_rdata[3]_reg through _61399_ (A1 AND A2, OR
# B1), where A2 holds the register read for a group of addresses that
# contains STATUS. The sticky bit, gated by the STATUS address (_20422_), is
# added to A1, the register bit.
net status_bit3_n
net status_bit3
take spare_c103_aoi21_0 A1=_20422_ A2=u_config.sticky_clamped B1=@_61399_/A1 Y=status_bit3_n
take spare_c103_inv_1 A=status_bit3_n Y=status_bit3
connect _61399_/A1 status_bit3
