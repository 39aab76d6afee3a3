# =============================================================================
# ooc_clocks.py : standalone timing targets, a third above the clocks
# =============================================================================

ctx.addClock("rgmii_rxc", 166.7)
ctx.addClock("tx_clk", 166.7)
ctx.addClock("core_clk", 125.0)
