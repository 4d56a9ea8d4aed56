# Registers of the slice whose next state release 1.1 changes: the status
# counters, which clear on read
u_ingress.overflow_drops[*]
u_ingress.frames[*]
u_engine.underruns[*]
u_engine.data_words[*]
u_engine.just_words[*]
