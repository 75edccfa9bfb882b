# Lane settings of functional ECO 1

# Repair margins of the new logic
set ECO_SETUP_MARGIN 0.05
set ECO_HOLD_MARGIN 0.05
set ECO_PADDING 1
