# The first clock-to-output value of frq_word[9] set to 9.99999 ns in a
# port model: make compare-models-fails must refuse it
/pin("frq_word\[9\]")/,/values(/ s/values("[0-9.]*/values("9.99999/
