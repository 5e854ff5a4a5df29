# ----------------------------------------------------------------------------
# macros.mk    simulation models of the SRAM macros
# ----------------------------------------------------------------------------

# The kit's fakeram_256x64.v ORs each write into the old word, so a trained
# bit never clears, and its fakeram7_64x256 is an empty stub. The reset, scan
# shift, power and assertion benches take these two instead.
MACRO_MODELS = model/fakeram_256x64.v model/fakeram7_64x256.v
