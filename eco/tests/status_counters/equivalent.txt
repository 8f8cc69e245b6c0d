decoder_clear_at_word_4: The counts are cleared a cycle after the read. Neither counter can change in the read's cycle or the next, because the arbiter is writing the reply and the decoder takes no configuration word while a reply waits, so word 4 and every later count are the same.
decoder_error_full_from_count: The full flag differs only where the read meets a malformed packet that is being counted. That cannot happen, because the count follows a configuration word by a cycle and no word is taken while a reply waits.
arbiter_symbol_drop_over_gsm: With a sample packet full, a decision either drops it, which is counted already, or writes it with at least 23 free words, which is room for a symbol packet too. The missing term therefore never adds a count.
arbiter_drop_full_from_count: The full flag differs only where the read meets a drop. The read needs the arbiter in its STATUS state and a drop needs it idle, so they never meet.
decoder_sequence_on_request: The read count steps when the request is decoded, not at its read. The decoder takes no configuration word from a decoded request to the end of its reply, so each request is read before the next is decoded, and only a core reset, which clears the count, can come between. Every header therefore carries the same count.
