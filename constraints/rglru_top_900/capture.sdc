# Shift and capture run on the tester waveform, as in the 800 MHz grade.
source [file dirname [info script]]/../rglru_top/capture.sdc
