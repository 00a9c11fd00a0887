// Switching activity of one scope, from VCD to SAIF

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <unordered_map>
#include <vector>

struct Bit {
  std::string name;
  char value = 'x';
  uint64_t since = 0;
  uint64_t time_low = 0;
  uint64_t time_high = 0;
  uint64_t time_unknown = 0;
  uint64_t toggles = 0;
};

struct Signal {
  size_t first;
  size_t width;
};

struct Alias {
  std::string instance;
  std::string pin;
  uint64_t id;
};

static std::vector<Bit> bits;
static std::vector<Signal> tracked;
static std::unordered_map<uint64_t, size_t> tracked_by_id;
static std::vector<int32_t> table;
static std::vector<Alias> aliases;
static std::vector<std::string> scopes;
static std::string wanted;
static std::string timescale = "1 ps";
static bool in_header = true;
static bool in_timescale = false;
static uint64_t now = 0;
static uint64_t changes = 0;

// Number a VCD identifier code of at most nine printable characters
static uint64_t code(const char *id) {
  uint64_t number = 0;
  for (; *id > ' '; id++) {
    number = number * 95 + (uint64_t)(*id - ' ');
  }
  return number;
}

// Close the current level of a bit at the present time
static void settle(Bit &bit) {
  uint64_t span = now - bit.since;
  if (bit.value == '0') {
    bit.time_low += span;
  } else if (bit.value == '1') {
    bit.time_high += span;
  } else {
    bit.time_unknown += span;
  }
  bit.since = now;
}

// Take a new value of one bit, counting a toggle between 0 and 1
static void change(Bit &bit, char value) {
  if (value == 'X' || value == 'z' || value == 'Z') {
    value = 'x';
  }
  if (value == bit.value) {
    return;
  }
  settle(bit);
  if ((bit.value == '0' && value == '1') || (bit.value == '1' && value == '0')) {
    bit.toggles++;
  }
  bit.value = value;
}

// Apply a vector's value, left-extended as VCD writes it
static void change_vector(const Signal &signal, const char *value, size_t length) {
  char fill = (length && (value[0] == 'x' || value[0] == 'X' || value[0] == 'z' || value[0] == 'Z')) ? 'x' : '0';
  for (size_t index = 0; index < signal.width; index++) {
    char bit_value = index < length ? value[length - 1 - index] : fill;
    change(bits[signal.first + index], bit_value);
  }
}

// Read one header line: scopes, variables of the wanted scope and the time unit
static void header(const char *line) {
  char word[4096], kind[64], id[64], name[4096], range[256];
  if (in_timescale) {
    if (sscanf(line, " %4095[^$]", word) == 1) {
      timescale = word;
    }
    in_timescale = !strstr(line, "$end");
  } else if (!strncmp(line, "$timescale", 10)) {
    if (sscanf(line, "$timescale %4095[^$]", word) == 1) {
      timescale = word;
    } else {
      in_timescale = true;
    }
  } else if (sscanf(line, "$scope %63s %4095s", kind, word) == 2) {
    scopes.push_back(word);
  } else if (!strncmp(line, "$upscope", 8)) {
    if (!scopes.empty()) {
      scopes.pop_back();
    }
  } else if (!strncmp(line, "$var", 4)) {
    unsigned width = 0;
    int fields = sscanf(line, "$var %63s %u %63s %4095s %255s", kind, &width, id, name, range);
    std::string path;
    for (size_t level = 0; level + 1 < scopes.size(); level++) {
      path += (path.empty() ? "" : ".") + scopes[level];
    }
    std::string scope = scopes.empty() ? "" : (path.empty() ? scopes.back() : path + "." + scopes.back());
    if (fields < 4 || !strcmp(kind, "parameter") || !strcmp(kind, "real")) {
      return;
    }

    // Keep a cell's one-bit pin as an alias of the net that shares its code
    if (!scopes.empty() && path == wanted) {
      if (width == 1) {
        aliases.push_back({scopes.back(), name, code(id)});
      }
      return;
    }
    if (scope != wanted) {
      return;
    }

    // Follow each net of the scope, a bit at a time
    Signal signal{bits.size(), width};
    int msb = width - 1;
    int lsb = 0;
    bool bus = fields == 5 && sscanf(range, "[%d:%d]", &msb, &lsb) == 2;
    for (unsigned index = 0; index < width; index++) {
      Bit bit;
      bit.name = name;
      if (bus || width > 1) {
        int number = msb >= lsb ? lsb + (int)index : lsb - (int)index;
        bit.name += "[" + std::to_string(number) + "]";
      }
      bits.push_back(bit);
    }
    uint64_t number = code(id);
    if (!tracked_by_id.count(number)) {
      tracked_by_id[number] = tracked.size();
      tracked.push_back(signal);
    }
  } else if (!strncmp(line, "$enddefinitions", 15)) {
    in_header = false;
    uint64_t largest = 0;
    for (const auto &entry : tracked_by_id) {
      largest = std::max(largest, entry.first);
    }
    table.assign(largest + 1, -1);
    for (const auto &entry : tracked_by_id) {
      table[entry.first] = (int32_t)entry.second;
    }
  }
}

// Follow one line of time or value changes, for the wanted scope's signals alone
static void body(const char *line, const char *end) {
  char first = line[0];
  if (first == '#') {
    now = strtoull(line + 1, nullptr, 10);
  } else if (first == '0' || first == '1' || first == 'x' || first == 'X' || first == 'z' || first == 'Z') {
    uint64_t number = code(line + 1);
    if (number < table.size() && table[number] >= 0) {
      change(bits[tracked[table[number]].first], first);
      changes++;
    }
  } else if (first == 'b' || first == 'B') {
    const char *space = (const char *)memchr(line, ' ', end - line);
    if (space) {
      uint64_t number = code(space + 1);
      if (number < table.size() && table[number] >= 0) {
        change_vector(tracked[table[number]], line + 1, space - line - 1);
        changes++;
      }
    }
  }
}

int main(int argc, char **argv) {
  if (argc != 4) {
    fprintf(stderr, "usage: vcd_to_saif VCD SAIF SCOPE (such as top.dut)\n");
    return 2;
  }
  FILE *input = fopen(argv[1], "r");
  if (!input) {
    fprintf(stderr, "vcd_to_saif: cannot read %s\n", argv[1]);
    return 1;
  }
  wanted = argv[3];

  // Read the file in large blocks and split them into lines
  std::vector<char> buffer(1 << 24);
  size_t filled = 0;
  bool more = true;
  while (more || filled) {
    if (more) {
      size_t got = fread(buffer.data() + filled, 1, buffer.size() - filled - 1, input);
      filled += got;
      more = got > 0;
    }
    char *start = buffer.data();
    start[filled] = 0;
    char *last = (char *)memrchr(start, '\n', filled);
    if (!last) {
      if (more) {
        continue;
      }
      last = start + filled;
    }
    *last = 0;
    for (char *line = start; line < last;) {
      char *end = (char *)memchr(line, '\n', last - line);
      if (!end) {
        end = last;
      }
      *end = 0;
      if (end > line && end[-1] == '\r') {
        end[-1] = 0;
      }
      if (end > line) {
        if (in_header) {
          header(line);
        } else {
          body(line, end);
        }
      }
      line = end + 1;
    }
    size_t used = last < start + filled ? last - start + 1 : filled;
    memmove(start, start + used, filled - used);
    filled -= used;
  }
  fclose(input);
  if (in_header || bits.empty()) {
    fprintf(stderr, "vcd_to_saif: no signal of scope %s in %s\n", wanted.c_str(), argv[1]);
    return 1;
  }
  for (auto &bit : bits) {
    settle(bit);
  }

  // Write the activity under the scope's instance path, with the names' brackets escaped
  FILE *output = fopen(argv[2], "w");
  if (!output) {
    fprintf(stderr, "vcd_to_saif: cannot write %s\n", argv[2]);
    return 1;
  }
  std::vector<std::string> path;
  for (size_t start = 0, dot = 0; start <= wanted.size(); start = dot + 1) {
    dot = wanted.find('.', start);
    if (dot == std::string::npos) {
      dot = wanted.size();
    }
    path.push_back(wanted.substr(start, dot - start));
  }
  fprintf(output, "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(PROGRAM_NAME \"vcd_to_saif\")\n");
  fprintf(output, "(DIVIDER / )\n(TIMESCALE %s)\n(DURATION %llu)\n", timescale.c_str(), (unsigned long long)now);
  for (const auto &instance : path) {
    fprintf(output, "(INSTANCE %s\n", instance.c_str());
  }
  auto escaped = [](const std::string &text) {
    std::string result;
    for (char character : text) {
      if (character == '[' || character == ']' || character == '/' || character == '$' || character == '.') {
        result += '\\';
      }
      result += character;
    }
    return result;
  };
  auto entry = [&](const std::string &name, const Bit &bit) {
    fprintf(output, "  (%s (T0 %llu) (T1 %llu) (TX %llu) (TC %llu) (IG 0))\n", escaped(name).c_str(),
            (unsigned long long)bit.time_low, (unsigned long long)bit.time_high, (unsigned long long)bit.time_unknown,
            (unsigned long long)bit.toggles);
  };

  // Write the scope's nets, then each cell's pins with the activity of the net on them
  uint64_t toggles = 0;
  fprintf(output, "(NET\n");
  for (const auto &bit : bits) {
    entry(bit.name, bit);
    toggles += bit.toggles;
  }
  fprintf(output, ")\n");
  aliases.erase(std::remove_if(aliases.begin(), aliases.end(), [](const Alias &alias) {
    return alias.id >= table.size() || table[alias.id] < 0 || tracked[table[alias.id]].width != 1;
  }), aliases.end());
  std::stable_sort(aliases.begin(), aliases.end(), [](const Alias &left, const Alias &right) { return left.instance < right.instance; });
  size_t pins = 0;
  for (size_t index = 0; index < aliases.size(); index++) {
    const Alias &alias = aliases[index];
    if (index == 0 || aliases[index - 1].instance != alias.instance) {
      fprintf(output, "(INSTANCE %s\n(NET\n", escaped(alias.instance).c_str());
    }
    entry(alias.pin, bits[tracked[table[alias.id]].first]);
    pins++;
    if (index + 1 == aliases.size() || aliases[index + 1].instance != alias.instance) {
      fprintf(output, "))\n");
    }
  }
  for (size_t level = 0; level < path.size(); level++) {
    fprintf(output, ")\n");
  }
  fprintf(output, ")\n");
  fclose(output);
  printf("vcd_to_saif: %zu net bits of %s and %zu pins of its cells over %llu %s, %llu changes, %llu toggles\n", bits.size(),
         wanted.c_str(), pins, (unsigned long long)now, timescale.c_str(), (unsigned long long)changes, (unsigned long long)toggles);
  return 0;
}
