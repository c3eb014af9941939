# Bad case for the track budget: the revision-B band is cut to its upper
# 22 um, which leaves fewer free M6 tracks than the lane's 344 wires.
# expect: ^FAIL +[0-9]+ free tracks of [0-9]+ in the band
/^BLOCKAGES/,/^END BLOCKAGES/s/\(LAYER M6 RECT ( [0-9]* \)[0-9]*\( )\)/\1133520\2/
