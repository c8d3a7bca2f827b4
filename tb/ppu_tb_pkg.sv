// Testbench classes
package ppu_tb_pkg;

  // AXI4-Stream source rules for one stream
  class StreamRule;
    string name;
    bit previous_valid;
    bit previous_ready;
    logic [129:0] previous_data;

    function new(string stream_name);
      name = stream_name;
      previous_valid = 0;
      previous_ready = 0;
      previous_data = '0;
    endfunction

    // Returns an empty string, or what the source did wrong in this cycle.
    function string step(logic valid, logic ready, logic [129:0] data, bit exempt);
      string fault;
      fault = "";
      if (!exempt && previous_valid && !previous_ready) begin
        if (valid !== 1'b1)
          fault = $sformatf("%s: tvalid withdrawn before its beat transferred", name);
        else if (data !== previous_data)
          fault = $sformatf("%s: beat changed while stalled (was %h, now %h)", name, previous_data, data);
      end
      previous_valid = (valid === 1'b1);
      previous_ready = (ready === 1'b1);
      previous_data = data;
      return fault;
    endfunction
  endclass

  // Seeded xorshift source, so that every simulator draws the same values
  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function bit percent(int unsigned chance);
      return (next() % 100) < chance;
    endfunction
  endclass

endpackage
