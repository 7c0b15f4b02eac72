// Random source and host-memory table builder of the ptc_top testbench
package ptc_tb_pkg;
  import ptc_model_pkg::*;

  // xorshift64*, so that runs repeat on every simulator
  class ptc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'd1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // stimulus and bookkeeping items of the port agents
  class dev_item;
    bit [127:0] header;
    longint at;
  endclass

  class inv_item;
    bit [1:0] scope;
    bit [1:0] host;
    bit [35:0] key;
    longint at;
    longint accepted;
    longint completed;
    bit done;

    function new();
      accepted = -1;
      completed = -1;
      done = 0;
    endfunction
  endclass

  class response_item;
    int id;
    bit [1:0] host;
    bit [43:0] address;
    longint due;
    bit stale;
    bit snapshot;
    bit [127:0] data;
  endclass

  class ahb_transfer;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    bit selected;
    bit done;
    bit error;
    bit [31:0] rdata;
    longint address_edge;
    longint done_edge;
    binding_write binding;

    function new(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size, bit selected);
      this.write = write;
      this.address = address;
      this.wdata = wdata;
      this.size = size;
      this.selected = selected;
      done = 0;
      error = 0;
      rdata = 0;
      address_edge = -1;
      done_edge = -1;
      binding = null;
    endfunction
  endclass

  // Tables in the four host memories, built from the seed
  class ptc_world;
    ptc_model model;
    ptc_random random;
    longint now;
    longint serial;

    // bindings as software wrote them
    bit bus_valid[256];
    bit [1:0] bus_host[256];
    bit [1:0] bus_mode[256];
    bit [24:0] bus_base[256];

    bit [23:0] next_dir_base;
    bit [27:0] next_leaf_base[4];

    // directory entries by {host, address}: present ones give a leaf base
    bit group_built[bit [42:0]];
    bit [28:0] group_leaf[bit [42:0]];
    key_list group_keys[bit [42:0]];
    bit leaf_built[bit [42:0]];

    bit key_used[bit [35:0]];
    int set_count[bit [9:0]];
    int set_limit;

    function new(ptc_model model, ptc_random random);
      this.model = model;
      this.random = random;
      now = 0;
      serial = 0;
      next_dir_base = 24'h000100;
      for (int h = 0; h < 4; h++)
        next_leaf_base[h] = 28'h0001000;
      for (int b = 0; b < 256; b++) begin
        bus_valid[b] = 0;
        bus_host[b] = 0;
        bus_mode[b] = 0;
        bus_base[b] = 0;
      end
      set_limit = 0;
    endfunction

    // directory bases have bit 43 clear and leaf bases have it set, so the
    // two kinds of table never overlap
    function bit [24:0] new_dir_base();
      next_dir_base = next_dir_base + 24'(random.range(1, 3));
      return {1'b0, next_dir_base};
    endfunction

    function bit [28:0] new_leaf_base(bit [1:0] host);
      next_leaf_base[host] = next_leaf_base[host] + 28'(random.range(1, 3));
      return {1'b1, next_leaf_base[host]};
    endfunction

    function void set_bus(bit [7:0] bus, bit valid, bit [1:0] host, bit [1:0] mode, bit [24:0] base);
      bus_valid[bus] = valid;
      bus_host[bus] = host;
      bus_mode[bus] = mode;
      bus_base[bus] = base;
    endfunction

    function bit [31:0] binding_word(bit [7:0] bus);
      bit [1:0] reserved = 2'(random.below(4));
      return {bus_base[bus], reserved, bus_mode[bus], bus_host[bus], bus_valid[bus]};
    endfunction

    // entries, with the bits that the walker ignores filled at random
    function bit [63:0] dir_entry(bit [28:0] leaf_base);
      bit [63:0] noise = random.next();
      return {noise[63:44], leaf_base, noise[14:1], 1'b1};
    endfunction

    function bit [63:0] absent_entry();
      bit [63:0] noise = random.next();
      return {noise[63:1], 1'b0};
    endfunction

    function bit [63:0] leaf_entry(bit [3:0] allowed);
      bit [63:0] noise = random.next();
      bit [63:0] more = random.next();
      return {noise[63:48], noise[47:32], more[19:0], more[26:20], allowed, 1'b1};
    endfunction

    // a key that no earlier test used, on a bus that is bound now
    function bit [35:0] new_key(bit [7:0] bus);
      bit [35:0] key;
      for (int attempt = 0; attempt < 4096; attempt++) begin
        bit [63:0] noise = random.next();
        bit [9:0] set;
        key = {noise[19:0], bus, noise[27:20]};
        set = {bus_host[bus], key_set(key)};
        if (key_used.exists(key))
          continue;
        if (set_limit > 0 && set_count.exists(set) && set_count[set] >= set_limit)
          continue;
        key_used[key] = 1;
        if (!set_count.exists(set))
          set_count[set] = 0;
        set_count[set]++;
        return key;
      end
      $display("BENCH FAIL: no free key on bus %h", bus);
      $finish;
      return key;
    endfunction

    // a key sharing the directory entry of another
    function bit [35:0] sibling_key(bit [35:0] key);
      bit [35:0] sibling;
      for (int attempt = 0; attempt < 4096; attempt++) begin
        bit [63:0] noise = random.next();
        bit [9:0] set;
        sibling = {key[35:28], noise[11:0], key[15:0]};
        set = {bus_host[key[15:8]], key_set(sibling)};
        if (key_used.exists(sibling))
          continue;
        if (set_limit > 0 && set_count.exists(set) && set_count[set] >= set_limit)
          continue;
        key_used[sibling] = 1;
        if (!set_count.exists(set))
          set_count[set] = 0;
        set_count[set]++;
        return sibling;
      end
      return new_key(key[15:8]);
    endfunction

    // tables of one key in one host memory; the directory entry is built once
    // per group of keys sharing it
    function void build_in(bit [35:0] key, bit [1:0] host, bit [24:0] base, int dir_pct, int leaf_pct,
                           bit [3:0] allowed, bit fixed_leaf_base, bit [28:0] leaf_base);
      bit [43:0] dir_at = dir_address(base, key);
      bit [42:0] group = word_index(host, dir_at);
      model.note_dir(host, dir_at);
      if (!group_built.exists(group)) begin
        group_built[group] = 1;
        group_keys[group] = new();
        if (random.chance(dir_pct)) begin
          bit [28:0] chosen = fixed_leaf_base ? leaf_base : new_leaf_base(host);
          group_leaf[group] = chosen;
          model.write_word(host, dir_at, dir_entry(chosen), now);
        end else begin
          model.write_word(host, dir_at, absent_entry(), now);
        end
      end
      group_keys[group].add(key);
      if (group_leaf.exists(group))
        build_leaf(key, host, group_leaf[group], leaf_pct, allowed);
    endfunction

    function void build(bit [35:0] key, int dir_pct, int leaf_pct, bit [3:0] allowed);
      bit [7:0] bus = key[15:8];
      build_in(key, bus_host[bus], bus_base[bus], dir_pct, leaf_pct, allowed, 0, 0);
    endfunction

    function void build_leaf(bit [35:0] key, bit [1:0] host, bit [28:0] leaf_base, int leaf_pct, bit [3:0] allowed);
      bit [43:0] at = leaf_address(leaf_base, key);
      bit [42:0] index = word_index(host, at);
      model.note_leaf(host, at, key);
      if (leaf_built.exists(index))
        return;
      leaf_built[index] = 1;
      model.write_word(host, at, random.chance(leaf_pct) ? leaf_entry(allowed) : absent_entry(), now);
    endfunction

    function bit [42:0] group_of(bit [35:0] key);
      bit [7:0] bus = key[15:8];
      return word_index(bus_host[bus], dir_address(bus_base[bus], key));
    endfunction

    function bit [43:0] leaf_at(bit [35:0] key);
      bit [42:0] group = group_of(key);
      if (!group_leaf.exists(group))
        return 0;
      return leaf_address(group_leaf[group], key);
    endfunction

    // software changes to the tables of the key's current binding
    function void change_leaf(bit [35:0] key, bit present, bit [3:0] allowed);
      bit [7:0] bus = key[15:8];
      bit [42:0] group = group_of(key);
      bit [43:0] at;
      if (!group_leaf.exists(group))
        return;
      at = leaf_address(group_leaf[group], key);
      leaf_built[word_index(bus_host[bus], at)] = 1;
      model.note_leaf(bus_host[bus], at, key);
      model.write_word(bus_host[bus], at, present ? leaf_entry(allowed) : absent_entry(), now);
    endfunction

    // points the key's directory entry at a fresh leaf table, or clears it
    function void change_dir(bit [35:0] key, bit present);
      bit [7:0] bus = key[15:8];
      bit [1:0] host = bus_host[bus];
      bit [43:0] dir_at = dir_address(bus_base[bus], key);
      bit [42:0] group = word_index(host, dir_at);
      if (!group_built.exists(group)) begin
        group_built[group] = 1;
        group_keys[group] = new();
        group_keys[group].add(key);
      end
      model.note_dir(host, dir_at);
      if (present) begin
        bit [28:0] chosen = new_leaf_base(host);
        key_list members = group_keys[group];
        group_leaf[group] = chosen;
        foreach (members.items[i])
          build_leaf(members.items[i], host, chosen, 100, 4'hF);
        model.write_word(host, dir_at, dir_entry(chosen), now);
      end else begin
        group_leaf.delete(group);
        model.write_word(host, dir_at, absent_entry(), now);
      end
    endfunction

    function bit [127:0] header(bit [35:0] key, bit [3:0] access);
      bit [63:0] upper = random.next();
      serial = serial + 1;
      return {upper, serial[23:0], access, key};
    endfunction
  endclass

endpackage
