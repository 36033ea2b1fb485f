# hand-off views and their read-back, one session a view: script
views_pnr_command = $(PNR_TOOL) -threads $(VIEW_THREADS) -exit -no_splash $(1)
