# ECO MARGINS
# The port budgets count from the register nearest the mean clock arrival, and sign-off, with its own extraction,
# picks another one than this flow: it read the hold of eq_smp[880] at -1.8 ps where the flow read +9.1 ps. Ends
# within 12 ps of the bound get their delay cell.
set eco_hold_margin 12
