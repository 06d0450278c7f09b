# Pads with nothing behind them
# A pad whose core pin nothing reads would be removed by synthesis and leave
# its chip pin open, so every pad cell is kept.
setattr -set keep 1 t:sg13g2_IOPad*
