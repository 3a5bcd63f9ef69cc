// SRAM upsets and faults for the testbench

package hde_upset_pkg;

  localparam int INSTANCES = 18;
  localparam int UPSET_SLOTS = 64;
  localparam int FAULT_SLOTS = 4;

  // Every table starts empty, whatever the simulator gives an unset variable: the gate-level runs start from random
  // values, and a randomly armed fault slot once stuck bits of the result banks. The tables are cleared by
  // clear_tables on the package's first use, which the SRAM models make at time 0, rather than by initializers,
  // which Icarus does not take for arrays (the gate-level scan and reset runs compile these models with Icarus).

  // instance registry, filled by the SRAM models at time 0
  int instance_count = 0;
  string instance_name [INSTANCES];
  int instance_width [INSTANCES];
  int instance_lane [INSTANCES];
  int instance_bank [INSTANCES];

  // access counts per instance
  int functional_writes [INSTANCES];
  int functional_reads [INSTANCES];
  int bist_writes [INSTANCES];
  int bist_reads [INSTANCES];

  // functional reads by instance and clock cycle, logged while read_log_on is set, in two queues of one length
  // (Icarus, which compiles these models for the gate-level scan and reset runs, has no unpacked structs)
  bit read_log_on = 1'b0;
  int read_log_sram [$];
  longint read_log_cycle [$];

  // pending upsets: flip one bit of the next functional write of this data to this address in this lane
  bit upset_armed [UPSET_SLOTS];
  int upset_lane [UPSET_SLOTS];
  int upset_address [UPSET_SLOTS];
  logic [63:0] upset_data [UPSET_SLOTS];
  int upset_bit [UPSET_SLOTS];
  int upset_instance [UPSET_SLOTS];
  int upsets_pending = 0;
  int upsets_fired = 0;

  // stuck-at faults, by instance
  bit fault_armed [FAULT_SLOTS];
  int fault_instance [FAULT_SLOTS];
  int fault_address [FAULT_SLOTS];
  int fault_bit [FAULT_SLOTS];
  bit fault_value [FAULT_SLOTS];

  // stored words that name the bank of a lane SRAM when written to address 0
  bit signature_valid = 1'b0;
  logic [63:0] signature [4];

  // enable checks around A_BIST_EN edges, once reset has acted
  bit enable_check_on = 1'b0;
  int enable_violations = 0;

  // March C- position of each BIST port, from the last rise of its A_BIST_EN
  bit march_on [INSTANCES];
  int march_step [INSTANCES];

  // faults of the models themselves, which the testbench reports
  int model_errors = 0;
  string first_model_error = "";

  bit tables_ready = 1'b0;

  // the tables' empty values
  function automatic void clear_tables();
    for (int i = 0; i < INSTANCES; i++) begin
      instance_width[i] = 0;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      instance_lane[i] = -1;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      instance_bank[i] = -1;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      functional_writes[i] = 0;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      functional_reads[i] = 0;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      bist_writes[i] = 0;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      bist_reads[i] = 0;
    end
    for (int i = 0; i < UPSET_SLOTS; i++) begin
      upset_armed[i] = 1'b0;
    end
    for (int i = 0; i < UPSET_SLOTS; i++) begin
      upset_lane[i] = -1;
    end
    for (int i = 0; i < UPSET_SLOTS; i++) begin
      upset_address[i] = 0;
    end
    for (int i = 0; i < UPSET_SLOTS; i++) begin
      upset_data[i] = 64'd0;
    end
    for (int i = 0; i < UPSET_SLOTS; i++) begin
      upset_bit[i] = 0;
    end
    for (int i = 0; i < UPSET_SLOTS; i++) begin
      upset_instance[i] = -1;
    end
    for (int i = 0; i < FAULT_SLOTS; i++) begin
      fault_armed[i] = 1'b0;
    end
    for (int i = 0; i < FAULT_SLOTS; i++) begin
      fault_instance[i] = -1;
    end
    for (int i = 0; i < FAULT_SLOTS; i++) begin
      fault_address[i] = 0;
    end
    for (int i = 0; i < FAULT_SLOTS; i++) begin
      fault_bit[i] = 0;
    end
    for (int i = 0; i < FAULT_SLOTS; i++) begin
      fault_value[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      signature[i] = 64'd0;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      march_on[i] = 1'b0;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      march_step[i] = 0;
    end
    tables_ready = 1'b1;
  endfunction

  function automatic void model_error(input string text);
    if (model_errors == 0) begin
      first_model_error = text;
    end
    model_errors++;
    if (model_errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1.0ns, text);
    end
  endfunction

  // lane number from an instance path, -1 outside the lanes
  function automatic int lane_of(input string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") begin
        if (path.getc(i + 6) >= "0" && path.getc(i + 6) <= "3") begin
          return int'(path.getc(i + 6) - "0");
        end
      end
    end
    return -1;
  endfunction

  function automatic int register_instance(input string path, input int width);
    int index;
    if (!tables_ready) clear_tables();
    index = instance_count;
    if (index >= INSTANCES) begin
      model_error($sformatf("more SRAM instances than %0d: %s", INSTANCES, path));
      return INSTANCES - 1;
    end
    instance_count++;
    instance_name[index] = path;
    instance_width[index] = width;
    instance_lane[index] = (width == 64) ? lane_of(path) : -1;
    instance_bank[index] = -1;
    functional_writes[index] = 0;
    functional_reads[index] = 0;
    bist_writes[index] = 0;
    bist_reads[index] = 0;
    return index;
  endfunction

  // clear every upset and fault
  function automatic void clear_all();
    if (!tables_ready) clear_tables();
    for (int i = 0; i < UPSET_SLOTS; i++) begin
      upset_armed[i] = 1'b0;
      upset_instance[i] = -1;
    end
    for (int i = 0; i < FAULT_SLOTS; i++) begin
      fault_armed[i] = 1'b0;
    end
    upsets_pending = 0;
    upsets_fired = 0;
  endfunction

  function automatic int arm_upset(input int lane, input int address, input logic [63:0] data, input int bit_index);
    if (!tables_ready) clear_tables();
    for (int i = 0; i < UPSET_SLOTS; i++) begin
      if (!upset_armed[i]) begin
        upset_armed[i] = 1'b1;
        upset_lane[i] = lane;
        upset_address[i] = address;
        upset_data[i] = data;
        upset_bit[i] = bit_index;
        upset_instance[i] = -1;
        upsets_pending++;
        return i;
      end
    end
    model_error("no free upset slot");
    return -1;
  endfunction

  function automatic void arm_fault(input int slot, input int index, input int address, input int bit_index,
                                    input bit value);
    if (!tables_ready) clear_tables();
    fault_armed[slot] = 1'b1;
    fault_instance[slot] = index;
    fault_address[slot] = address;
    fault_bit[slot] = bit_index;
    fault_value[slot] = value;
  endfunction

  // instance of a lane bank, -1 when its bank is not known
  function automatic int find_lane_bank(input int lane, input int bank);
    if (!tables_ready) clear_tables();
    for (int i = 0; i < instance_count; i++) begin
      if (instance_width[i] == 64 && instance_lane[i] == lane && instance_bank[i] == bank) begin
        return i;
      end
    end
    return -1;
  endfunction

  // word as stored by a functional write, upsets applied
  function automatic logic [63:0] on_functional_write(input int index, input int address, input logic [63:0] data);
    logic [63:0] stored;
    if (!tables_ready) clear_tables();
    stored = data;
    functional_writes[index]++;
    if (signature_valid && address == 0 && instance_width[index] == 64) begin
      for (int b = 0; b < 4; b++) begin
        if (data == signature[b]) begin
          instance_bank[index] = b;
        end
      end
    end
    if (upsets_pending > 0 && instance_lane[index] >= 0) begin
      for (int i = 0; i < UPSET_SLOTS; i++) begin
        if (upset_armed[i] && upset_lane[i] == instance_lane[index] && upset_address[i] == address
            && upset_data[i] == data) begin
          stored[upset_bit[i]] = ~stored[upset_bit[i]];
          upset_armed[i] = 1'b0;
          upset_instance[i] = index;
          upsets_pending--;
          upsets_fired++;
        end
      end
    end
    return apply_faults(index, address, stored);
  endfunction

  // stuck bits of a word at one address
  function automatic logic [63:0] apply_faults(input int index, input int address, input logic [63:0] data);
    logic [63:0] value;
    if (!tables_ready) clear_tables();
    value = data;
    for (int i = 0; i < FAULT_SLOTS; i++) begin
      if (fault_armed[i] && fault_instance[i] == index && fault_address[i] == address) begin
        value[fault_bit[i]] = fault_value[i];
      end
    end
    return value;
  endfunction

  // One flat log, because Verilator 5.046 keeps only the last push_back into one queue of an array of 18 queues.
  function automatic void start_read_log();
    if (!tables_ready) clear_tables();
    read_log_sram.delete();
    read_log_cycle.delete();
    read_log_on = 1'b1;
  endfunction

  function automatic void on_functional_read(input int index, input longint cycle);
    if (!tables_ready) clear_tables();
    functional_reads[index]++;
    if (read_log_on) begin
      read_log_sram.push_back(index);
      read_log_cycle.push_back(cycle);
    end
  endfunction

  function automatic void note_enable_violation(input int index, input string text);
    if (!tables_ready) clear_tables();
    enable_violations++;
    model_error($sformatf("SRAM %s: %s", instance_name[index], text));
  endfunction

  function automatic void march_begin(input int index);
    if (!tables_ready) clear_tables();
    march_on[index] = enable_check_on;
    march_step[index] = 0;
  endfunction

  // Check one BIST access against up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
  function automatic void march_access(input int index, input int address, input bit write, input logic [63:0] data);
    int step;
    int element;
    int expected_address;
    bit expected_write;
    bit background;
    logic [63:0] solid;
    if (!tables_ready) clear_tables();
    if (!march_on[index]) begin
      return;
    end
    step = march_step[index];
    march_step[index]++;
    if (step < 512) begin
      element = 0;
      expected_address = step;
      expected_write = 1'b1;
      background = 1'b0;
    end else if (step < 4608) begin
      element = 1 + (step - 512) / 1024;
      expected_address = ((step - 512) % 1024) / 2;
      if (element >= 3) begin
        expected_address = 511 - expected_address;
      end
      expected_write = ((step % 2) == 1);
      background = ((element % 2) == 0) ^ expected_write;
    end else if (step < 5120) begin
      element = 5;
      expected_address = step - 4608;
      expected_write = 1'b0;
      background = 1'b0;
    end else begin
      model_error($sformatf("SRAM %s: BIST operation %0d, past the 5,120 of March C-", instance_name[index], step));
      march_on[index] = 1'b0;
      return;
    end
    solid = {64{background}} >> (64 - instance_width[index]);
    if (address != expected_address || write != expected_write || (write && data != solid)) begin
      model_error($sformatf("SRAM %s: BIST operation %0d of March C- element %0d is a %s of %h at address %0d, expected a %s%s at address %0d",
                            instance_name[index], step, element, write ? "write" : "read", data, address,
                            expected_write ? "write of all " : "read", expected_write ? (background ? "ones" : "zeros") : "",
                            expected_address));
      march_on[index] = 1'b0;
    end
  endfunction

endpackage
