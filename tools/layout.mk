# ------------------------------------------------------------------------------
# layout.mk    Place-and-route tool command
# ------------------------------------------------------------------------------

LAYOUT_THREADS ?= 4
LAYOUT         ?= laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
