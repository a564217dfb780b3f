# Nereid-EGU top level at 1.0 GHz

# Clock period of this grade
[[goal]]
figure = "period_ns"
max = 1.0
