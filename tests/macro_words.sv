// RANDOM MACRO WORDS
// From a random start Verilator gives every word of an unpacked array the same value, so each
// word of the memory macros is drawn again here. An all-ones start needs nothing.
module regfile_words;
  initial begin
    if ($test$plusargs("verilator+rand+reset+2")) begin
      for (int word = 0; word < 128; word++) begin
        fakeregfile_128x64.memory[word] = {$urandom, $urandom};
      end
    end
  end
endmodule

module ram_words;
  initial begin
    if ($test$plusargs("verilator+rand+reset+2")) begin
      for (int word = 0; word < 128; word++) begin
        fakeram7_128x64.memory[word] = {$urandom, $urandom};
      end
    end
  end
endmodule

bind fakeregfile_128x64 regfile_words words ();
bind fakeram7_128x64 ram_words words ();
