# bench runs that release 1.4 fails: the PHASE_KI excursion ends test=spi, and test=fade holds the fades
run/test=spi
run/test=fade
