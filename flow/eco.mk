# The finish stage drops the settings of earlier stages, so the ECO gets the
# flow's margins and fill cells under names of its own.
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ECO_FILL_CELLS = $(FILL_CELLS)
