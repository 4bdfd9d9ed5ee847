# CLOCK TREE
# Included by config.mk. The stages from the clock tree on take this file as
# an input, and the stages before it do not, so a change here restarts the
# flow at the tree.

# The tree is sized for power: the tree builder sizes each cell by its load
# from BUFx4f to BUFx12f in LVT, and each root, that of a gated branch too,
# from BUFx12f to BUFx24. In release 1.0 every cell was a BUFx12f and every
# root a BUFx24 (run r08: 3.14 mW in the clock buffers, over half of it their
# own internal power).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list "BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
                  -root_buf "BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL
# The hold cells' delays scale from SS to FF about as the clk tree does, so a
# pad that matches the trees at SS matches them at FF to a few ps.
export CLOCK_PAD_CELLS  = HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
