PNR_THREADS ?= 4

# $(call pnr_run,LOG,SCRIPT) and $(call view_run,LOG,SCRIPT)
pnr_run = laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(1) $(2)
view_run = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit -log $(1) $(2)
