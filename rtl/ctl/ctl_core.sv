// RV32IM control core

module ctl_core #(
  parameter int          RAM_ADDR_BITS = 13,
  parameter logic [31:0] RESET_VECTOR = 32'h0000_0000,
  parameter logic [31:0] TRAP_VECTOR = 32'h0000_0004
) (
  input  logic                     clk,
  input  logic                     rst,

  // instruction fetch, RAM port A
  output logic [RAM_ADDR_BITS-1:0] fetch_addr,
  input  logic [31:0]              fetch_data,

  // data access, RAM port B
  output logic [RAM_ADDR_BITS-1:0] ram_addr,
  output logic [3:0]               ram_write,
  output logic [31:0]              ram_wdata,
  input  logic [31:0]              ram_rdata,
  input  logic [RAM_ADDR_BITS-1:0] protect_limit,
  input  logic [63:0]              cycle_count,

  // register bus master
  output logic                     bus_req,
  output logic                     bus_write,
  output logic [31:0]              bus_addr,
  output logic [31:0]              bus_wdata,
  input  logic                     bus_ack,
  input  logic                     bus_error,
  input  logic [31:0]              bus_rdata
);

  localparam int RAM_BYTE_BITS = RAM_ADDR_BITS + 2;

  // opcodes
  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;
  localparam logic [6:0] OP_FENCE  = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;

  // trap causes
  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_FETCH_FAULT      = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL          = 4'd2;
  localparam logic [3:0] CAUSE_BREAKPOINT       = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED  = 4'd4;
  localparam logic [3:0] CAUSE_LOAD_FAULT       = 4'd5;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_STORE_FAULT      = 4'd7;
  localparam logic [3:0] CAUSE_ECALL            = 4'd11;

  // CSR addresses
  localparam logic [11:0] CSR_MSTATUS   = 12'h300;
  localparam logic [11:0] CSR_MISA      = 12'h301;
  localparam logic [11:0] CSR_MIE       = 12'h304;
  localparam logic [11:0] CSR_MTVEC     = 12'h305;
  localparam logic [11:0] CSR_MSCRATCH  = 12'h340;
  localparam logic [11:0] CSR_MEPC      = 12'h341;
  localparam logic [11:0] CSR_MCAUSE    = 12'h342;
  localparam logic [11:0] CSR_MTVAL     = 12'h343;
  localparam logic [11:0] CSR_MIP       = 12'h344;
  localparam logic [11:0] CSR_MCYCLE    = 12'hB00;
  localparam logic [11:0] CSR_MINSTRET  = 12'hB02;
  localparam logic [11:0] CSR_MCYCLEH   = 12'hB80;
  localparam logic [11:0] CSR_MINSTRETH = 12'hB82;
  localparam logic [11:0] CSR_CYCLE     = 12'hC00;
  localparam logic [11:0] CSR_INSTRET   = 12'hC02;
  localparam logic [11:0] CSR_CYCLEH    = 12'hC80;
  localparam logic [11:0] CSR_INSTRETH  = 12'hC82;
  localparam logic [11:0] CSR_MVENDORID = 12'hF11;
  localparam logic [11:0] CSR_MARCHID   = 12'hF12;
  localparam logic [11:0] CSR_MIMPID    = 12'hF13;
  localparam logic [11:0] CSR_MHARTID   = 12'hF14;

  localparam logic [31:0] MSTATUS_VALUE = 32'h0000_1800;
  localparam logic [31:0] MISA_VALUE    = 32'h4000_1100;

  typedef enum logic [2:0] {
    CORE_FETCH,
    CORE_DECODE,
    CORE_OPERAND,
    CORE_EXECUTE,
    CORE_ACCESS,
    CORE_MEMORY,
    CORE_MULDIV
  } core_state_t;

  core_state_t state;
  logic [31:0] pc;
  logic [31:0] instruction;
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;

  // machine CSRs
  logic [31:0] mtvec;
  logic [31:0] mscratch;
  logic [31:0] mepc;
  logic [31:0] mcause;
  logic [31:0] mtval;
  logic [63:0] minstret;

  // Register file in LUT RAM. x0 is never written, so its configuration
  // value of zero stands in for a read mask.
  logic [31:0] registers [32];

  initial begin
    for (int index = 0; index < 32; index++) registers[index] = 32'd0;
  end

  logic        rd_enable;
  logic [4:0]  rd_index;
  logic [31:0] rd_value;

  // The write lands a cycle after the result, still a cycle before the next
  // instruction reads its operands, so no bypass is needed.
  logic        write_enable;
  logic [4:0]  write_index;
  logic [31:0] write_value;

  always_ff @(posedge clk) begin
    if (rst) write_enable <= 1'b0;
    else write_enable <= rd_enable;
    write_index <= rd_index;
    write_value <= rd_value;
  end

  always_ff @(posedge clk) begin
    if (write_enable) registers[write_index] <= write_value;
  end

  // one read port, rs1 in DECODE and rs2 in OPERAND
  logic [4:0]  read_index;
  logic [31:0] read_value;
  logic        needs_rs2;

  assign read_index = (state == CORE_DECODE) ? fetch_data[19:15] : instruction[24:20];
  assign read_value = registers[read_index];
  assign needs_rs2 = fetch_data[6:0] == OP_REG || fetch_data[6:0] == OP_BRANCH ||
                     fetch_data[6:0] == OP_STORE;

  assign fetch_addr = pc[RAM_BYTE_BITS-1:2];

  // instruction fields
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rd;
  logic [4:0]  rs1;
  logic [11:0] csr_address;
  logic [31:0] imm_i, imm_s, imm_b, imm_u, imm_j;

  assign opcode = instruction[6:0];
  assign funct3 = instruction[14:12];
  assign funct7 = instruction[31:25];
  assign rd = instruction[11:7];
  assign rs1 = instruction[19:15];
  assign csr_address = instruction[31:20];
  assign imm_i = {{20{instruction[31]}}, instruction[31:20]};
  assign imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign imm_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25],
                  instruction[11:8], 1'b0};
  assign imm_u = {instruction[31:12], 12'd0};
  assign imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20],
                  instruction[30:21], 1'b0};

  // adder, comparator and shifter
  logic [31:0] add_operand;
  logic [31:0] compare_operand;
  logic [31:0] sum;
  logic [32:0] difference;
  logic        less_signed;
  logic        less_unsigned;

  assign add_operand = (opcode == OP_REG) ? rs2_value : (opcode == OP_STORE) ? imm_s : imm_i;
  assign compare_operand = (opcode == OP_IMM) ? imm_i : rs2_value;
  assign sum = rs1_value + add_operand;
  assign difference = {1'b0, rs1_value} - {1'b0, compare_operand};
  assign less_unsigned = difference[32];
  assign less_signed = (rs1_value[31] != compare_operand[31]) ? rs1_value[31] : difference[31];

  // left shifts run through the right shifter with the bits reversed
  logic        shift_left;
  logic [31:0] shift_input;
  logic [31:0] shift_output;
  logic [31:0] shifted;

  assign shift_left = funct3 == 3'd1;
  assign shift_input = shift_left ? {<<{rs1_value}} : rs1_value;
  assign shift_output = 32'($signed({funct7[5] && !shift_left && rs1_value[31], shift_input}) >>>
                            add_operand[4:0]);
  assign shifted = shift_left ? {<<{shift_output}} : shift_output;

  logic [31:0] alu_result;

  always_comb begin
    case (funct3)
      3'd0: alu_result = (opcode == OP_REG && funct7[5]) ? difference[31:0] : sum;
      3'd2: alu_result = {31'd0, less_signed};
      3'd3: alu_result = {31'd0, less_unsigned};
      3'd4: alu_result = rs1_value ^ add_operand;
      3'd6: alu_result = rs1_value | add_operand;
      3'd7: alu_result = rs1_value & add_operand;
      default: alu_result = shifted;
    endcase
  end

  // branch condition
  logic branch_taken;

  always_comb begin
    case (funct3)
      3'd0: branch_taken = difference[31:0] == 32'd0;
      3'd1: branch_taken = difference[31:0] != 32'd0;
      3'd4: branch_taken = less_signed;
      3'd5: branch_taken = !less_signed;
      3'd6: branch_taken = less_unsigned;
      default: branch_taken = !less_unsigned;
    endcase
  end

  // pc-relative targets
  logic [31:0] pc_offset;
  logic [31:0] pc_target;
  logic [31:0] pc_next;

  assign pc_offset = (opcode == OP_JAL) ? imm_j : (opcode == OP_BRANCH) ? imm_b : imm_u;
  assign pc_target = pc + pc_offset;
  assign pc_next = {pc[31:2] + 30'd1, pc[1:0]};

  // data address, registered before its checks
  logic [31:0] data_address;
  logic        data_misaligned;
  logic        data_in_ram;
  logic        data_protected;
  logic [1:0]  data_size;

  assign data_size = funct3[1:0];
  assign data_in_ram = data_address[31:RAM_BYTE_BITS] == '0;
  assign data_protected = data_address[RAM_BYTE_BITS-1:2] < protect_limit;

  always_comb begin
    case (data_size)
      2'd0: data_misaligned = 1'b0;
      2'd1: data_misaligned = data_address[0];
      default: data_misaligned = data_address[1:0] != 2'd0;
    endcase
  end

  // store lanes
  logic [3:0]  store_mask;
  logic [31:0] store_data;

  always_comb begin
    case (data_size)
      2'd0: begin
        store_mask = 4'b0001 << data_address[1:0];
        store_data = {4{rs2_value[7:0]}};
      end
      2'd1: begin
        store_mask = data_address[1] ? 4'b1100 : 4'b0011;
        store_data = {2{rs2_value[15:0]}};
      end
      default: begin
        store_mask = 4'b1111;
        store_data = rs2_value;
      end
    endcase
  end

  // CSR read and legality
  logic [31:0] csr_value;
  logic        csr_known;
  logic        csr_read_only;
  logic [31:0] csr_source;
  logic [31:0] csr_update;
  logic        csr_writes;

  always_comb begin
    csr_known = 1'b1;
    case (csr_address)
      CSR_MSTATUS:   csr_value = MSTATUS_VALUE;
      CSR_MISA:      csr_value = MISA_VALUE;
      CSR_MIE:       csr_value = 32'd0;
      CSR_MIP:       csr_value = 32'd0;
      CSR_MTVEC:     csr_value = mtvec;
      CSR_MSCRATCH:  csr_value = mscratch;
      CSR_MEPC:      csr_value = mepc;
      CSR_MCAUSE:    csr_value = mcause;
      CSR_MTVAL:     csr_value = mtval;
      CSR_MCYCLE, CSR_CYCLE:       csr_value = cycle_count[31:0];
      CSR_MCYCLEH, CSR_CYCLEH:     csr_value = cycle_count[63:32];
      CSR_MINSTRET, CSR_INSTRET:   csr_value = minstret[31:0];
      CSR_MINSTRETH, CSR_INSTRETH: csr_value = minstret[63:32];
      CSR_MVENDORID, CSR_MARCHID, CSR_MIMPID, CSR_MHARTID: csr_value = 32'd0;
      default: begin
        csr_value = 32'd0;
        csr_known = 1'b0;
      end
    endcase
  end

  assign csr_read_only = csr_address[11:10] == 2'b11;
  assign csr_source = funct3[2] ? {27'd0, rs1} : rs1_value;
  assign csr_writes = (funct3[1:0] == 2'b01) || (rs1 != 5'd0);

  always_comb begin
    case (funct3[1:0])
      2'b01: csr_update = csr_source;
      2'b10: csr_update = csr_value | csr_source;
      default: csr_update = csr_value & ~csr_source;
    endcase
  end

  // multiply and divide
  logic        muldiv_start;
  logic        muldiv_done;
  logic [31:0] muldiv_result;
  logic        is_muldiv;

  assign is_muldiv = opcode == OP_REG && funct7 == 7'b0000001;

  ctl_muldiv u_muldiv (
    .clk       (clk),
    .rst       (rst),
    .start     (muldiv_start),
    .operation (funct3),
    .dividend  (rs1_value),
    .divisor   (rs2_value),
    .done      (muldiv_done),
    .result    (muldiv_result)
  );

  // execute step
  typedef enum logic [2:0] {
    STEP_NEXT,
    STEP_JUMP,
    STEP_ACCESS,
    STEP_MULDIV,
    STEP_TRAP,
    STEP_RETURN
  } step_t;

  typedef enum logic [2:0] {
    TVAL_INSTRUCTION,
    TVAL_ADDRESS,
    TVAL_TARGET,
    TVAL_PC,
    TVAL_ZERO
  } tval_source_t;

  step_t        step;
  logic [31:0]  step_value;
  logic         step_writes;
  logic [31:0]  step_target;
  logic [3:0]   step_cause;
  tval_source_t step_tval;
  logic         step_csr_write;
  logic         legal_alu;

  assign legal_alu = (funct7 == 7'd0) || (funct7 == 7'b0100000 &&
                     (funct3 == 3'd5 || (opcode == OP_REG && funct3 == 3'd0)));
  assign step_target = (opcode == OP_JALR) ? {sum[31:1], 1'b0} : pc_target;

  always_comb begin
    step = STEP_NEXT;
    step_value = alu_result;
    step_writes = 1'b0;
    step_cause = CAUSE_ILLEGAL;
    step_tval = TVAL_INSTRUCTION;
    step_csr_write = 1'b0;

    case (opcode)
      OP_LUI: begin
        step_value = imm_u;
        step_writes = 1'b1;
      end

      OP_AUIPC: begin
        step_value = pc_target;
        step_writes = 1'b1;
      end

      OP_JAL, OP_JALR: begin
        step = (opcode == OP_JALR && funct3 != 3'd0) ? STEP_TRAP : STEP_JUMP;
        step_value = pc_next;
        step_writes = 1'b1;
      end

      OP_BRANCH: begin
        if (funct3 == 3'd2 || funct3 == 3'd3) step = STEP_TRAP;
        else if (branch_taken) step = STEP_JUMP;
      end

      OP_LOAD, OP_STORE: begin
        if ((opcode == OP_LOAD && (funct3 == 3'd3 || funct3 >= 3'd6)) ||
            (opcode == OP_STORE && funct3 >= 3'd3)) step = STEP_TRAP;
        else step = STEP_ACCESS;
      end

      OP_IMM: begin
        step_writes = 1'b1;
        if ((funct3 == 3'd1 || funct3 == 3'd5) && !legal_alu) step = STEP_TRAP;
      end

      OP_REG: begin
        step_writes = 1'b1;
        if (is_muldiv) step = STEP_MULDIV;
        else if (!legal_alu) step = STEP_TRAP;
      end

      // fence and fence.i have nothing to order in this core
      OP_FENCE: begin
        if (funct3 > 3'd1) step = STEP_TRAP;
      end

      OP_SYSTEM: begin
        if (funct3 == 3'd0) begin
          case (instruction[31:7])
            25'h0000000: begin
              step = STEP_TRAP;
              step_cause = CAUSE_ECALL;
              step_tval = TVAL_ZERO;
            end
            25'h0002000: begin
              step = STEP_TRAP;
              step_cause = CAUSE_BREAKPOINT;
              step_tval = TVAL_PC;
            end
            25'h0604000: step = STEP_RETURN;
            25'h020A000: step = STEP_NEXT;
            default: step = STEP_TRAP;
          endcase
        end else if (funct3 == 3'd4 || !csr_known || (csr_read_only && csr_writes)) begin
          step = STEP_TRAP;
        end else begin
          step_value = csr_value;
          step_writes = 1'b1;
          step_csr_write = csr_writes;
        end
      end

      default: step = STEP_TRAP;
    endcase

    // jumps to a target that is not word aligned trap here
    if (step == STEP_JUMP && step_target[1]) begin
      step = STEP_TRAP;
      step_cause = CAUSE_FETCH_MISALIGNED;
      step_tval = TVAL_TARGET;
    end
  end

  // access step, on the registered address
  typedef enum logic [1:0] {
    ACCESS_RAM,
    ACCESS_BUS,
    ACCESS_TRAP
  } access_t;

  access_t    access;
  logic [3:0] access_cause;

  always_comb begin
    access = ACCESS_TRAP;
    access_cause = (opcode == OP_LOAD) ? CAUSE_LOAD_FAULT : CAUSE_STORE_FAULT;
    if (data_misaligned) begin
      access_cause = (opcode == OP_LOAD) ? CAUSE_LOAD_MISALIGNED : CAUSE_STORE_MISALIGNED;
    end else if (data_in_ram) begin
      if (!(opcode == OP_STORE && data_protected)) access = ACCESS_RAM;
    end else if (data_size == 2'd2) begin
      access = ACCESS_BUS;
    end
  end

  // load alignment
  logic [31:0] load_word;
  logic [31:0] load_value;
  logic        load_from_ram;

  assign load_word = load_from_ram ? ram_rdata : bus_rdata;

  always_comb begin
    logic [31:0] aligned;
    aligned = load_word >> {data_address[1:0], 3'd0};
    case (funct3)
      3'd0: load_value = {{24{aligned[7]}}, aligned[7:0]};
      3'd1: load_value = {{16{aligned[15]}}, aligned[15:0]};
      3'd4: load_value = {24'd0, aligned[7:0]};
      3'd5: load_value = {16'd0, aligned[15:0]};
      default: load_value = aligned;
    endcase
  end

  // Bus fields come straight from the instruction and its operands, which
  // hold still until the access ends.
  assign bus_write = opcode == OP_STORE;
  assign bus_addr = data_address;
  assign bus_wdata = rs2_value;

  // RAM data port
  assign ram_addr = data_address[RAM_BYTE_BITS-1:2];
  assign ram_wdata = store_data;
  assign ram_write = (state == CORE_ACCESS && access == ACCESS_RAM && opcode == OP_STORE) ? store_mask : 4'd0;

  assign muldiv_start = state == CORE_EXECUTE && step == STEP_MULDIV;

  // end of a memory access
  logic memory_done;
  logic memory_fault;

  assign memory_done = load_from_ram || bus_ack;
  assign memory_fault = !load_from_ram && bus_error;

  // register file write
  always_comb begin
    rd_enable = 1'b0;
    rd_value = step_value;
    case (state)
      CORE_EXECUTE: rd_enable = step_writes && (step == STEP_NEXT || step == STEP_JUMP);
      CORE_MEMORY: begin
        rd_enable = memory_done && !memory_fault && opcode == OP_LOAD;
        rd_value = load_value;
      end
      CORE_MULDIV: begin
        rd_enable = muldiv_done;
        rd_value = muldiv_result;
      end
      default: ;
    endcase
    rd_index = rd;
    if (rd == 5'd0) rd_enable = 1'b0;
  end

  // trap, retirement and the next pc, one source each
  logic        trap;
  logic [3:0]  trap_cause;
  logic [31:0] trap_value;
  logic        retire;
  logic [31:0] advance_pc;

  always_comb begin
    trap = 1'b0;
    trap_cause = step_cause;
    retire = 1'b0;
    advance_pc = pc_next;

    case (state)
      CORE_DECODE: begin
        trap = pc[31:RAM_BYTE_BITS] != '0;
        trap_cause = CAUSE_FETCH_FAULT;
      end
      CORE_EXECUTE: begin
        trap = step == STEP_TRAP;
        retire = step == STEP_NEXT || step == STEP_JUMP || step == STEP_RETURN;
        if (step == STEP_JUMP) advance_pc = step_target;
        if (step == STEP_RETURN) advance_pc = mepc;
      end
      CORE_ACCESS: begin
        trap = access == ACCESS_TRAP;
        trap_cause = access_cause;
        retire = access == ACCESS_RAM && opcode == OP_STORE;
      end
      CORE_MEMORY: begin
        trap = memory_done && memory_fault;
        trap_cause = (opcode == OP_LOAD) ? CAUSE_LOAD_FAULT : CAUSE_STORE_FAULT;
        retire = memory_done && !memory_fault;
      end
      CORE_MULDIV: retire = muldiv_done;
      default: ;
    endcase

    case (state == CORE_EXECUTE ? step_tval : TVAL_ADDRESS)
      TVAL_INSTRUCTION: trap_value = instruction;
      TVAL_TARGET:      trap_value = step_target;
      TVAL_PC:          trap_value = pc;
      TVAL_ZERO:        trap_value = 32'd0;
      default:          trap_value = (state == CORE_DECODE) ? pc : data_address;
    endcase
  end


  // CSR writes
  logic csr_write;

  assign csr_write = state == CORE_EXECUTE && step == STEP_NEXT && step_csr_write;

  // state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CORE_FETCH;
      instruction <= 32'h0000_0013;
      rs1_value <= '0;
      rs2_value <= '0;
      bus_req <= 1'b0;
      data_address <= '0;
      load_from_ram <= 1'b0;
    end else begin
      case (state)
        CORE_FETCH: state <= CORE_DECODE;

        CORE_DECODE: begin
          instruction <= fetch_data;
          rs1_value <= read_value;
          if (trap) state <= CORE_FETCH;
          else state <= needs_rs2 ? CORE_OPERAND : CORE_EXECUTE;
        end

        CORE_OPERAND: begin
          rs2_value <= read_value;
          state <= CORE_EXECUTE;
        end

        CORE_EXECUTE: begin
          data_address <= sum;
          case (step)
            STEP_ACCESS: state <= CORE_ACCESS;
            STEP_MULDIV: state <= CORE_MULDIV;
            default:     state <= CORE_FETCH;
          endcase
        end

        CORE_ACCESS: begin
          load_from_ram <= access == ACCESS_RAM;
          state <= CORE_FETCH;
          if (access == ACCESS_RAM && opcode == OP_LOAD) state <= CORE_MEMORY;
          if (access == ACCESS_BUS) begin
            bus_req <= 1'b1;
            state <= CORE_MEMORY;
          end
        end

        CORE_MEMORY: begin
          if (bus_ack) bus_req <= 1'b0;
          if (memory_done) state <= CORE_FETCH;
        end

        CORE_MULDIV: begin
          if (muldiv_done) state <= CORE_FETCH;
        end

        default: state <= CORE_FETCH;
      endcase
    end
  end

  // pc and machine CSRs
  always_ff @(posedge clk) begin
    if (rst) begin
      pc <= RESET_VECTOR;
      mtvec <= TRAP_VECTOR;
      mscratch <= '0;
      mepc <= '0;
      mcause <= '0;
      mtval <= '0;
      minstret <= '0;
    end else begin
      if (trap) pc <= mtvec;
      else if (retire) pc <= advance_pc;

      if (trap) begin
        mepc <= pc;
        mcause <= {28'd0, trap_cause};
        mtval <= trap_value;
      end else if (csr_write) begin
        case (csr_address)
          CSR_MEPC:   mepc <= {csr_update[31:2], 2'b00};
          CSR_MCAUSE: mcause <= {csr_update[31], 27'd0, csr_update[3:0]};
          CSR_MTVAL:  mtval <= csr_update;
          default: ;
        endcase
      end

      if (csr_write && csr_address == CSR_MTVEC) mtvec <= {csr_update[31:2], 2'b00};
      if (csr_write && csr_address == CSR_MSCRATCH) mscratch <= csr_update;

      // Writes to the counters are ignored: mcycle is the free-running ctl50
      // cycle count of the register block, and no firmware sets minstret.
      if (retire) minstret <= minstret + 64'd1;
    end
  end

endmodule
