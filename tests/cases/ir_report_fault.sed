# Bad input for the IR maps: the full-lock report with a 9 put before its worst VDD drop, which the
# voltage file must contradict whatever the run's figure.
/"name": "drop\/VDD"/,/"text"/ s/, \([0-9.]*\) mV at/, 9\1 mV at/
