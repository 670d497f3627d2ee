function automatic logic [2:0] arf_slot_bank(input logic [5:0] slot);
  return 3'(slot % 6'd6);
endfunction

function automatic logic [2:0] arf_slot_row(input logic [5:0] slot);
  return 3'(slot / 6'd6);
endfunction
