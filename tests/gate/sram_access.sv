// -----------------------------------------------------------------------------
// sram_access.sv    SRAM pin events over the activity window
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Every input transition of one macro, counted by edge and by the state of the
// enables of its port. The power of the macro is charged from these counts.
module sram_access #(
  parameter int ADDRESS_WIDTH = 9,
  parameter int DATA_WIDTH    = 64
) (
  input logic                     A_CLK,
  input logic                     A_MEN,
  input logic                     A_WEN,
  input logic                     A_REN,
  input logic [ADDRESS_WIDTH-1:0] A_ADDR,
  input logic [DATA_WIDTH-1:0]    A_DIN,
  input logic                     A_DLY,
  input logic [DATA_WIDTH-1:0]    A_BM,
  input logic                     A_BIST_CLK,
  input logic                     A_BIST_EN,
  input logic                     A_BIST_MEN,
  input logic                     A_BIST_WEN,
  input logic                     A_BIST_REN,
  input logic [ADDRESS_WIDTH-1:0] A_BIST_ADDR,
  input logic [DATA_WIDTH-1:0]    A_BIST_DIN,
  input logic [DATA_WIDTH-1:0]    A_BIST_BM
);

  localparam int PINS = 16;

  typedef enum int {
    CLK, MEN, WEN, REN, ADDR, DIN, DLY, BM,
    BIST_CLK, BIST_EN, BIST_MEN, BIST_WEN, BIST_REN, BIST_ADDR, BIST_DIN, BIST_BM
  } pin_t;

  localparam string PIN_NAMES [PINS] = '{
    "A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_BM",
    "A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN",
    "A_BIST_BM"
  };

  longint unsigned       rises [PINS][8];
  longint unsigned       falls [PINS][8];
  logic [DATA_WIDTH-1:0] last [PINS];
  bit                    counting;
  realtime               from_ns;
  realtime               to_ns;

  // Enable states, as {MEN, WEN, REN} of the pin's own port
  wire [2:0] state      = {A_MEN, A_WEN, A_REN};
  wire [2:0] bist_state = {A_BIST_MEN, A_BIST_WEN, A_BIST_REN};

  function automatic void add(pin_t pin, logic [DATA_WIDTH-1:0] previous, logic [DATA_WIDTH-1:0] current,
                              logic [2:0] enables);
    if (!counting)
      return;
    if ($isunknown(previous) || $isunknown(current) || $isunknown(enables)) begin
      $error("sram access: %m: unknown value on %s in the window", PIN_NAMES[pin]);
      return;
    end
    rises[pin][enables] += $countones(current & ~previous);
    falls[pin][enables] += $countones(previous & ~current);
  endfunction

  // Window
  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)) begin
      $error("sram access: +activity_from_ns and +activity_to_ns are required");
      $finish;
    end
    #(from_ns);
    last = '{A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM,
             A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
    counting = 1;
    #(to_ns - from_ns);
    counting = 0;
  end

  // Functional port

  always @(A_CLK)       begin add(CLK,       last[CLK],       A_CLK,       state);      last[CLK]       = A_CLK;       end
  always @(A_MEN)       begin add(MEN,       last[MEN],       A_MEN,       state);      last[MEN]       = A_MEN;       end
  always @(A_WEN)       begin add(WEN,       last[WEN],       A_WEN,       state);      last[WEN]       = A_WEN;       end
  always @(A_REN)       begin add(REN,       last[REN],       A_REN,       state);      last[REN]       = A_REN;       end
  always @(A_ADDR)      begin add(ADDR,      last[ADDR],      A_ADDR,      state);      last[ADDR]      = A_ADDR;      end
  always @(A_DIN)       begin add(DIN,       last[DIN],       A_DIN,       state);      last[DIN]       = A_DIN;       end
  always @(A_DLY)       begin add(DLY,       last[DLY],       A_DLY,       state);      last[DLY]       = A_DLY;       end
  always @(A_BM)        begin add(BM,        last[BM],        A_BM,        state);      last[BM]        = A_BM;        end

  // Test port
  always @(A_BIST_CLK)  begin add(BIST_CLK,  last[BIST_CLK],  A_BIST_CLK,  bist_state); last[BIST_CLK]  = A_BIST_CLK;  end
  always @(A_BIST_EN)   begin add(BIST_EN,   last[BIST_EN],   A_BIST_EN,   bist_state); last[BIST_EN]   = A_BIST_EN;   end
  always @(A_BIST_MEN)  begin add(BIST_MEN,  last[BIST_MEN],  A_BIST_MEN,  bist_state); last[BIST_MEN]  = A_BIST_MEN;  end
  always @(A_BIST_WEN)  begin add(BIST_WEN,  last[BIST_WEN],  A_BIST_WEN,  bist_state); last[BIST_WEN]  = A_BIST_WEN;  end
  always @(A_BIST_REN)  begin add(BIST_REN,  last[BIST_REN],  A_BIST_REN,  bist_state); last[BIST_REN]  = A_BIST_REN;  end
  always @(A_BIST_ADDR) begin add(BIST_ADDR, last[BIST_ADDR], A_BIST_ADDR, bist_state); last[BIST_ADDR] = A_BIST_ADDR; end
  always @(A_BIST_DIN)  begin add(BIST_DIN,  last[BIST_DIN],  A_BIST_DIN,  bist_state); last[BIST_DIN]  = A_BIST_DIN;  end
  always @(A_BIST_BM)   begin add(BIST_BM,   last[BIST_BM],   A_BIST_BM,   bist_state); last[BIST_BM]   = A_BIST_BM;   end

  // One line per pin and edge: the counts in enable states 0 to 7
  final begin
    string path;
    string line_rise;
    string line_fall;

    path = $sformatf("%m");
    for (int pin = 0; pin < PINS; pin++) begin
      line_rise = $sformatf("SRAM EVENTS %s %s rise", path, PIN_NAMES[pin]);
      line_fall = $sformatf("SRAM EVENTS %s %s fall", path, PIN_NAMES[pin]);
      for (int enables = 0; enables < 8; enables++) begin
        line_rise = {line_rise, $sformatf(" %0d", rises[pin][enables])};
        line_fall = {line_fall, $sformatf(" %0d", falls[pin][enables])};
      end
      $display("%s", line_rise);
      $display("%s", line_fall);
    end
  end

endmodule

module sram_access_binds;

  bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_access #(.ADDRESS_WIDTH(9), .DATA_WIDTH(64)) u_access (.*);
  bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_access #(.ADDRESS_WIDTH(8), .DATA_WIDTH(32)) u_access (.*);

endmodule
