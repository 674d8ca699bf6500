# the replicated units see identical control inputs, and merged copies of their registers would
# drive all eight channels from one place across the die, so their flip-flops are kept apart
setattr -set keep 1 n:*u_detector.* t:*dff* %i
setattr -set keep 1 n:*u_engine.* t:*dff* %i
setattr -set keep 1 n:*u_fft.* t:*dff* %i
# the reset copies of the proc units are identical flip-flops too, and merged they would drive some
# 13,000 flip-flops across the die from one place, so they are kept apart as well
select -set reset_copies shelter_rim_top/w:aligner_reset shelter_rim_top/w:control_reset %u shelter_rim_top/w:capture_*_proc_reset %u shelter_rim_top/w:*.detector_reset %u shelter_rim_top/w:*.engine_reset %u shelter_rim_top/w:*.unit_reset %u %ci1:+[Q] t:*dff* %i
setattr -set keep 1 @reset_copies
synth_ecp5 -nowidelut -top shelter_rim_top -json build/synth/shelter_rim_top.json
tee -o build/synth/stat.txt stat
