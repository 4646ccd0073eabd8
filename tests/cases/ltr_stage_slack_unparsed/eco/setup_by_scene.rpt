setup SS 12.5
setup TT 80.0
setup FF 110.0
