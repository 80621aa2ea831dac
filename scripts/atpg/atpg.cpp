// ============================================================================
// atpg.cpp            Stuck-at pattern generation for full-scan capture
// ============================================================================

// The model is one capture cycle of full scan. test_mode is held at 1 and
// scan_en and bist_mode at 0. Every other primary input is free, and every
// scan flip-flop's state is a pseudo input, while its next state (the D and
// scan multiplexer) and every primary output are observed. A flip-flop behind
// a clock gate keeps its state when the gate is disabled. Macro outputs are
// constant 0, and macro pins and the rest of the clock network are left out.

#include <z3++.h>
#include <zlib.h>

#include <algorithm>
#include <atomic>
#include <chrono>
#include <climits>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <dirent.h>
#include <sys/stat.h>
#include <unistd.h>
#include <fstream>
#include <map>
#include <memory>
#include <mutex>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using namespace std;
using u64 = uint64_t;

static const u64 ALL = ~0ull;

[[noreturn]] static void fail(const string& message, int code = 1)
{
    fprintf(stderr, "ATPG FAIL %s\n", message.c_str());
    fflush(stdout);
    exit(code);
}

static double now()
{
    return chrono::duration<double>(chrono::steady_clock::now().time_since_epoch()).count();
}

// ============================================================================
// Options
// ============================================================================

struct Options {
    string netlist;
    string lib_dir = "/opt/orfs/flow/platforms/asap7/lib/NLDM";
    string out_dir = ".";
    int threads = 4;
    double time_limit = 2400;
    unsigned seed = 1;
    vector<pair<string, int>> holds = {{"test_mode", 1}, {"scan_en", 0}, {"bist_mode", 0}};
    vector<string> clocks = {"core_clk", "pclk"};
    vector<string> biased = {"rst_n", "presetn"};
    vector<string> physical = {"TAPCELL", "FILLER", "DECAP"};
    int random_stop = 1000;
    int random_max_blocks = 2000;
    unsigned sat_rlimit = 12000000;
    int lanes = 4;
    int batch = 2048;
    int merge_tries = 64;
    int sat_limit = -1;
    string corrupt_cell;
    string dump_cells;
    string respond;
    string inputs;
    int frames = 1;
    bool macro_unknown = false;
    bool ignore_clock_gates = false;
};

static void usage()
{
    puts("usage: atpg --netlist FILE.v --out DIR [--lib-dir DIR] [--threads N] [--time-limit S]\n"
         "            [--seed N] [--hold PORT=0|1] [--clock PORT] [--random-stop N]\n"
         "            [--random-max-blocks N] [--sat-rlimit N] [--lanes N] [--batch N]\n"
         "            [--merge-tries N] [--sat-limit N] [--corrupt-cell CELL] [--dump-cells FILE]\n"
         "            [--ignore-clock-gates]\n"
         "       atpg --netlist FILE.v --out DIR --respond STATES --inputs VALUES [--frames N]\n"
         "            [--macro-unknown] [--corrupt-cell CELL] [--lib-dir DIR]");
}

static Options parse_options(int argc, char** argv)
{
    Options options;
    bool clocks_given = false;
    for (int i = 1; i < argc; i++) {
        string key = argv[i];
        auto value = [&]() -> string {
            if (i + 1 >= argc) fail("option " + key + " needs a value");
            return argv[++i];
        };
        if (key == "--netlist") options.netlist = value();
        else if (key == "--lib-dir") options.lib_dir = value();
        else if (key == "--out") options.out_dir = value();
        else if (key == "--threads") options.threads = stoi(value());
        else if (key == "--time-limit") options.time_limit = stod(value());
        else if (key == "--seed") options.seed = stoul(value());
        else if (key == "--random-stop") options.random_stop = stoi(value());
        else if (key == "--random-max-blocks") options.random_max_blocks = stoi(value());
        else if (key == "--sat-rlimit") options.sat_rlimit = stoul(value());
        else if (key == "--lanes") options.lanes = stoi(value());
        else if (key == "--batch") options.batch = stoi(value());
        else if (key == "--merge-tries") options.merge_tries = stoi(value());
        else if (key == "--sat-limit") options.sat_limit = stoi(value());
        else if (key == "--corrupt-cell") options.corrupt_cell = value();
        else if (key == "--dump-cells") options.dump_cells = value();
        else if (key == "--respond") options.respond = value();
        else if (key == "--inputs") options.inputs = value();
        else if (key == "--frames") options.frames = stoi(value());
        else if (key == "--macro-unknown") options.macro_unknown = true;
        else if (key == "--ignore-clock-gates") options.ignore_clock_gates = true;
        else if (key == "--clock") {
            if (!clocks_given) options.clocks.clear();
            clocks_given = true;
            options.clocks.push_back(value());
        } else if (key == "--hold") {
            string text = value();
            size_t equal = text.find('=');
            if (equal == string::npos || (text.substr(equal + 1) != "0" && text.substr(equal + 1) != "1"))
                fail("--hold takes PORT=0 or PORT=1, not " + text);
            string port = text.substr(0, equal);
            int level = text[equal + 1] - '0';
            bool replaced = false;
            for (auto& hold : options.holds)
                if (hold.first == port) hold.second = level, replaced = true;
            if (!replaced) options.holds.push_back({port, level});
        } else if (key == "--help" || key == "-h") {
            usage();
            exit(0);
        } else {
            usage();
            fail("unknown option " + key);
        }
    }
    if (options.netlist.empty()) {
        usage();
        fail("no --netlist given");
    }
    if (options.threads < 1 || options.threads > 4) fail("--threads must be 1 to 4");
    if (options.lanes < 1 || options.lanes > 64) fail("--lanes must be 1 to 64");
    if (options.batch < options.lanes) fail("--batch must be at least --lanes");
    if (options.sat_rlimit < 1000) fail("--sat-rlimit must be at least 1000");
    if (options.respond.empty() != options.inputs.empty()) fail("--respond and --inputs go together");
    if (options.frames < 1 || options.frames > 64) fail("--frames must be 1 to 64");
    return options;
}

// ============================================================================
// Cell functions
// ============================================================================

enum Op : uint8_t { PUSH, ZERO, ONE, NOT, AND, OR, XOR };

struct Instr {
    Op op;
    uint8_t arg;
};

struct Program {
    vector<Instr> code;
};

static const int STACK = 32;

static inline u64 run(const Program& program, const u64* in)
{
    u64 stack[STACK];
    int top = 0;
    for (const Instr& instr : program.code) {
        switch (instr.op) {
        case PUSH: stack[top++] = in[instr.arg]; break;
        case ZERO: stack[top++] = 0; break;
        case ONE: stack[top++] = ALL; break;
        case NOT: stack[top - 1] = ~stack[top - 1]; break;
        case AND: top--; stack[top - 1] &= stack[top]; break;
        case OR: top--; stack[top - 1] |= stack[top]; break;
        case XOR: top--; stack[top - 1] ^= stack[top]; break;
        }
    }
    return stack[0];
}

// Liberty function grammar, lowest precedence first: '+' or '|', then '*',
// '&' or juxtaposition, then '^', then '!' and the postfix "'".
class FunctionParser {
public:
    FunctionParser(const string& text, const vector<string>& names) : text_(text), names_(names) {}

    Program parse()
    {
        Program program;
        code_ = &program.code;
        parse_or();
        skip();
        if (pos_ != text_.size()) error("trailing text");
        int depth = 0, deepest = 0;
        for (const Instr& instr : program.code) {
            depth += (instr.op == PUSH || instr.op == ZERO || instr.op == ONE) ? 1 : (instr.op == NOT ? 0 : -1);
            deepest = max(deepest, depth);
        }
        if (depth != 1 || deepest >= STACK) error("bad expression depth");
        return program;
    }

private:
    const string& text_;
    const vector<string>& names_;
    size_t pos_ = 0;
    vector<Instr>* code_ = nullptr;

    [[noreturn]] void error(const string& what) { fail("cell function \"" + text_ + "\": " + what); }

    void skip()
    {
        while (pos_ < text_.size() && isspace((unsigned char)text_[pos_])) pos_++;
    }

    bool starts_primary()
    {
        skip();
        if (pos_ >= text_.size()) return false;
        char c = text_[pos_];
        return c == '(' || c == '!' || isalnum((unsigned char)c) || c == '_';
    }

    void parse_or()
    {
        parse_and();
        for (;;) {
            skip();
            if (pos_ < text_.size() && (text_[pos_] == '+' || text_[pos_] == '|')) {
                pos_++;
                parse_and();
                code_->push_back({OR, 0});
            } else {
                return;
            }
        }
    }

    void parse_and()
    {
        parse_xor();
        for (;;) {
            skip();
            if (pos_ < text_.size() && (text_[pos_] == '*' || text_[pos_] == '&')) {
                pos_++;
                parse_xor();
                code_->push_back({AND, 0});
            } else if (starts_primary()) {
                parse_xor();
                code_->push_back({AND, 0});
            } else {
                return;
            }
        }
    }

    void parse_xor()
    {
        parse_unary();
        for (;;) {
            skip();
            if (pos_ < text_.size() && text_[pos_] == '^') {
                pos_++;
                parse_unary();
                code_->push_back({XOR, 0});
            } else {
                return;
            }
        }
    }

    void parse_unary()
    {
        skip();
        if (pos_ < text_.size() && text_[pos_] == '!') {
            pos_++;
            parse_unary();
            code_->push_back({NOT, 0});
            return;
        }
        parse_primary();
        for (;;) {
            skip();
            if (pos_ < text_.size() && text_[pos_] == '\'') {
                pos_++;
                code_->push_back({NOT, 0});
            } else {
                return;
            }
        }
    }

    void parse_primary()
    {
        skip();
        if (pos_ >= text_.size()) error("unexpected end");
        char c = text_[pos_];
        if (c == '(') {
            pos_++;
            parse_or();
            skip();
            if (pos_ >= text_.size() || text_[pos_] != ')') error("missing )");
            pos_++;
            return;
        }
        size_t start = pos_;
        while (pos_ < text_.size() && (isalnum((unsigned char)text_[pos_]) || text_[pos_] == '_')) pos_++;
        if (start == pos_) error(string("unexpected '") + c + "'");
        string name = text_.substr(start, pos_ - start);
        if (name == "0" || name == "1") {
            code_->push_back({name == "1" ? ONE : ZERO, 0});
            return;
        }
        for (size_t i = 0; i < names_.size(); i++)
            if (names_[i] == name) {
                code_->push_back({PUSH, (uint8_t)i});
                return;
            }
        error("unknown pin " + name);
    }
};

// ============================================================================
// Liberty
// ============================================================================

enum class Kind { LOGIC, FLOP, CLOCK_GATE, MACRO, PHYSICAL };

struct LibPin {
    string name;
    char direction = '?';
    bool clock = false;
    string function;
};

struct LibCell {
    string name;
    vector<LibPin> pins;
    bool clock_gate = false;
    string ff_state, ff_state_inverted, next_state, clocked_on;
    bool has_ff = false;
};

struct CellType {
    string name;
    Kind kind = Kind::PHYSICAL;
    map<string, char> direction;   // every signal pin, buses included
    set<string> clock_pins;
    vector<string> inputs;         // modelled inputs, in program order
    vector<string> outputs;        // logic outputs
    vector<Program> programs;      // one per output, or the next state of a flop
    string state_output;           // flop output that carries the state
    int inverting = -1;            // single-input cells: 1 inverter, 0 buffer
};

static string unquote(string text)
{
    size_t first = text.find_first_not_of(" \t\r\n\"");
    size_t last = text.find_last_not_of(" \t\r\n\";");
    if (first == string::npos) return "";
    return text.substr(first, last - first + 1);
}

static void read_liberty(const string& path, map<string, LibCell>& cells)
{
    gzFile file = gzopen(path.c_str(), "rb");
    if (!file) fail("cannot read " + path);
    vector<pair<string, string>> stack;
    LibCell* cell = nullptr;
    LibPin* pin = nullptr;
    string line;
    char buffer[1 << 16];
    bool in_comment = false;
    while (gzgets(file, buffer, sizeof buffer)) {
        line += buffer;
        if (line.empty() || (line.back() != '\n' && !gzeof(file))) continue;

        // Comments
        string text;
        for (size_t i = 0; i < line.size(); i++) {
            if (in_comment) {
                if (line.compare(i, 2, "*/") == 0) in_comment = false, i++;
            } else if (line.compare(i, 2, "/*") == 0) {
                in_comment = true, i++;
            } else {
                text += line[i];
            }
        }
        line.clear();

        // Group opening
        size_t brace = text.find('{');
        if (brace != string::npos) {
            string head = text.substr(0, brace);
            size_t paren = head.find('(');
            string type = unquote(head.substr(0, paren == string::npos ? head.size() : paren));
            string argument;
            if (paren != string::npos) {
                size_t close = head.rfind(')');
                argument = unquote(head.substr(paren + 1, close == string::npos ? string::npos : close - paren - 1));
            }
            stack.push_back({type, argument});
            if (type == "cell" && stack.size() == 2) {
                // The first file that defines a cell wins
                cell = cells.count(argument) ? nullptr : &cells[argument];
                if (cell) cell->name = argument;
                pin = nullptr;
            } else if ((type == "pin" || type == "bus") && stack.size() == 3 && cell) {
                cell->pins.push_back(LibPin{argument});
                pin = &cell->pins.back();
            } else if (type == "ff" && stack.size() == 3 && cell) {
                size_t comma = argument.find(',');
                cell->has_ff = true;
                cell->ff_state = unquote(argument.substr(0, comma));
                if (comma != string::npos) cell->ff_state_inverted = unquote(argument.substr(comma + 1));
            }
        } else {
            // Attribute of the innermost group
            size_t colon = text.find(':');
            if (colon != string::npos && !stack.empty()) {
                string name = unquote(text.substr(0, colon));
                string value = unquote(text.substr(colon + 1));
                const string& group = stack.back().first;
                if (cell && stack.size() == 2 && name == "clock_gating_integrated_cell") cell->clock_gate = true;
                if (cell && pin && stack.size() == 3 && (group == "pin" || group == "bus")) {
                    if (name == "direction")
                        pin->direction = value == "input" ? 'i' : value == "output" ? 'o' : value == "internal" ? 'n' : 'x';
                    else if (name == "function") pin->function = value;
                    else if (name == "clock") pin->clock = value == "true";
                }
                if (cell && stack.size() == 3 && group == "ff") {
                    if (name == "next_state") cell->next_state = value;
                    else if (name == "clocked_on") cell->clocked_on = value;
                }
            }
        }

        // Group closing
        for (char c : text)
            if (c == '}') {
                if (stack.empty()) fail("unbalanced braces in " + path);
                if (stack.size() == 3) pin = nullptr;
                if (stack.size() == 2) cell = nullptr;
                stack.pop_back();
            }
        if (brace != string::npos && text.find('{', brace + 1) != string::npos)
            fail("two groups open on one line of " + path);
    }
    gzclose(file);
}

static CellType make_cell_type(const LibCell& cell)
{
    CellType type;
    type.name = cell.name;
    for (const LibPin& pin : cell.pins) {
        if (pin.direction == 'n') continue;
        if (pin.direction != 'i' && pin.direction != 'o') fail("cell " + cell.name + " pin " + pin.name + " has no usable direction");
        type.direction[pin.name] = pin.direction;
        if (pin.clock) type.clock_pins.insert(pin.name);
    }
    bool any_output = false, any_function = false;
    for (const LibPin& pin : cell.pins)
        if (pin.direction == 'o') {
            any_output = true;
            if (!pin.function.empty()) any_function = true;
        }

    if (cell.clock_gate) {
        type.kind = Kind::CLOCK_GATE;
    } else if (cell.has_ff) {
        type.kind = Kind::FLOP;
        if (cell.next_state.empty()) fail("flip-flop " + cell.name + " has no next_state");
        type.clock_pins.insert(unquote(cell.clocked_on));
        for (const LibPin& pin : cell.pins)
            if (pin.direction == 'i' && !type.clock_pins.count(pin.name)) type.inputs.push_back(pin.name);
        type.programs.push_back(FunctionParser(cell.next_state, type.inputs).parse());
        for (const LibPin& pin : cell.pins)
            if (pin.direction == 'o') {
                if (pin.function != cell.ff_state) fail("flip-flop " + cell.name + " output " + pin.name + " is \"" + pin.function + "\", not the state");
                if (!type.state_output.empty()) fail("flip-flop " + cell.name + " has two state outputs");
                type.state_output = pin.name;
            }
    } else if (any_function) {
        type.kind = Kind::LOGIC;
        for (const LibPin& pin : cell.pins)
            if (pin.direction == 'i') type.inputs.push_back(pin.name);
        for (const LibPin& pin : cell.pins)
            if (pin.direction == 'o') {
                if (pin.function.empty()) fail("cell " + cell.name + " output " + pin.name + " has no function");
                type.outputs.push_back(pin.name);
                type.programs.push_back(FunctionParser(pin.function, type.inputs).parse());
            }
        if (type.inputs.size() > 16) fail("cell " + cell.name + " has too many inputs");
        if (type.inputs.size() == 1 && type.outputs.size() == 1) {
            u64 in = 0xAAAAAAAAAAAAAAAAull;
            u64 out = run(type.programs[0], &in);
            if (out == in) type.inverting = 0;
            else if (out == ~in) type.inverting = 1;
        }
    } else if (any_output) {
        type.kind = Kind::MACRO;
    } else {
        type.kind = Kind::PHYSICAL;
    }
    return type;
}

static map<string, LibCell> read_library(const Options& options)
{
    DIR* dir = opendir(options.lib_dir.c_str());
    if (!dir) fail("cannot open " + options.lib_dir);
    vector<string> files;
    while (dirent* entry = readdir(dir)) {
        string name = entry->d_name;
        bool standard = name.rfind("asap7sc7p5t_", 0) == 0 && name.find("VT_SS_") != string::npos;
        bool macro = name.rfind("fakeram_", 0) == 0 && name.size() > 4 && name.compare(name.size() - 4, 4, ".lib") == 0;
        if (standard || macro) files.push_back(options.lib_dir + "/" + name);
    }
    closedir(dir);
    sort(files.begin(), files.end());
    if (files.empty()) fail("no Liberty files in " + options.lib_dir);
    map<string, LibCell> cells;
    for (const string& file : files) read_liberty(file, cells);
    printf("library: %zu files, %zu cells\n", files.size(), cells.size());
    return cells;
}

// ============================================================================
// Netlist
// ============================================================================

struct Instance {
    string type, name;
    vector<pair<string, vector<string>>> pins;
};

struct Netlist {
    string top;
    vector<pair<string, char>> ports;   // bit name, 'i' or 'o'
    vector<Instance> instances;
    vector<pair<string, string>> assigns;
};

class VerilogReader {
public:
    explicit VerilogReader(const string& path)
    {
        ifstream file(path, ios::binary);
        if (!file) fail("cannot read " + path);
        text_.assign(istreambuf_iterator<char>(file), istreambuf_iterator<char>());
    }

    Netlist read()
    {
        Netlist netlist;
        bool in_module = false, done = false;
        while (true) {
            string token = next();
            if (token.empty()) break;
            if (done) error("text after endmodule");
            if (token == "module") {
                if (in_module) error("nested module");
                in_module = true;
                netlist.top = next();
                skip_to_semicolon();
            } else if (token == "endmodule") {
                done = true;
            } else if (!in_module) {
                error("text outside a module: " + token);
            } else if (token == "input" || token == "output" || token == "wire") {
                int msb = -1, lsb = -1;
                string name = next();
                if (name == "[") {
                    msb = stoi(next());
                    expect(":");
                    lsb = stoi(next());
                    expect("]");
                    name = next();
                }
                for (;;) {
                    if (msb >= 0) buses_[name] = {msb, lsb};
                    if (token != "wire") {
                        if (msb < 0) netlist.ports.push_back({name, token[0]});
                        else
                            for (int bit = msb; ; bit += (lsb > msb ? 1 : -1)) {
                                netlist.ports.push_back({name + "[" + to_string(bit) + "]", token[0]});
                                if (bit == lsb) break;
                            }
                    }
                    string separator = next();
                    if (separator == ";") break;
                    if (separator != ",") error("bad declaration of " + name);
                    name = next();
                }
            } else if (token == "inout") {
                error("inout ports are not modelled");
            } else if (token == "assign") {
                string left = next();
                expect("=");
                string right = next();
                expect(";");
                netlist.assigns.push_back({left, right});
            } else {
                Instance instance;
                instance.type = token;
                instance.name = next();
                expect("(");
                string separator = next();
                while (separator != ")") {
                    if (separator != ".") error("bad pin list of " + instance.name);
                    string pin = next();
                    expect("(");
                    vector<string> nets;
                    string item = next();
                    if (item == "{") {
                        for (;;) {
                            append_net(nets, next());
                            string more = next();
                            if (more == "}") break;
                            if (more != ",") error("bad concatenation on " + instance.name + "." + pin);
                        }
                        expect(")");
                    } else if (item != ")") {
                        append_net(nets, item);
                        expect(")");
                    }
                    instance.pins.push_back({pin, nets});
                    separator = next();
                    if (separator == ",") separator = next();
                }
                expect(";");
                netlist.instances.push_back(move(instance));
            }
        }
        if (!done) error("no endmodule");
        return netlist;
    }

private:
    string text_;
    size_t pos_ = 0;
    int line_ = 1;
    unordered_map<string, pair<int, int>> buses_;

    [[noreturn]] void error(const string& what) { fail("netlist line " + to_string(line_) + ": " + what); }

    void append_net(vector<string>& nets, const string& name)
    {
        if (name.find('\'') != string::npos) {
            if (name.size() == 4 && name.compare(0, 3, "1'b") == 0 && (name[3] == '0' || name[3] == '1')) {
                nets.push_back(name);
                return;
            }
            error("unsupported constant " + name);
        }
        if (!(isalpha((unsigned char)name[0]) || name[0] == '_' || name[0] == '\\')) error("unexpected " + name);
        auto bus = buses_.find(name);
        if (bus == buses_.end()) {
            nets.push_back(name);
            return;
        }
        auto [msb, lsb] = bus->second;
        for (int bit = msb; ; bit += (lsb > msb ? 1 : -1)) {
            nets.push_back(name + "[" + to_string(bit) + "]");
            if (bit == lsb) break;
        }
    }

    void expect(const string& wanted)
    {
        string token = next();
        if (token != wanted) error("expected '" + wanted + "', found '" + token + "'");
    }

    void skip_to_semicolon()
    {
        for (string token = next(); token != ";"; token = next())
            if (token.empty()) error("unexpected end of file");
    }

    string next()
    {
        for (;;) {
            while (pos_ < text_.size() && isspace((unsigned char)text_[pos_])) {
                if (text_[pos_] == '\n') line_++;
                pos_++;
            }
            if (pos_ + 1 < text_.size() && text_[pos_] == '/' && text_[pos_ + 1] == '/') {
                while (pos_ < text_.size() && text_[pos_] != '\n') pos_++;
                continue;
            }
            if (pos_ + 1 < text_.size() && text_[pos_] == '/' && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == string::npos) error("unterminated comment");
                line_ += count(text_.begin() + pos_, text_.begin() + end, '\n');
                pos_ = end + 2;
                continue;
            }
            break;
        }
        if (pos_ >= text_.size()) return "";
        size_t start = pos_;
        char c = text_[pos_];
        if (c == '\\') {
            while (pos_ < text_.size() && !isspace((unsigned char)text_[pos_])) pos_++;
            return text_.substr(start + 1, pos_ - start - 1);
        }
        if (isalpha((unsigned char)c) || c == '_') {
            while (pos_ < text_.size() && (isalnum((unsigned char)text_[pos_]) || text_[pos_] == '_' || text_[pos_] == '$')) pos_++;
            if (pos_ < text_.size() && text_[pos_] == '[') {
                size_t close = pos_ + 1;
                while (close < text_.size() && isdigit((unsigned char)text_[close])) close++;
                if (close > pos_ + 1 && close < text_.size() && text_[close] == ']') pos_ = close + 1;
            }
            return text_.substr(start, pos_ - start);
        }
        if (isdigit((unsigned char)c)) {
            while (pos_ < text_.size() && (isalnum((unsigned char)text_[pos_]) || text_[pos_] == '\'')) pos_++;
            return text_.substr(start, pos_ - start);
        }
        if (strchr("()[]{},.;:=", c)) {
            pos_++;
            return string(1, c);
        }
        error(string("unexpected character '") + c + "'");
    }
};

// ============================================================================
// Combinational model
// ============================================================================

enum Source : uint8_t { DRIVEN, FREE, HELD0, HELD1, MACRO_ZERO, UNDRIVEN };

struct GateKind {
    string cell;
    vector<string> pins;
    vector<string> outputs;
    vector<Program> programs;
    int inverting = -1;
    bool capture = false;
    int physical_pins = -1;          // leading pins that are cell pins, -1 for all
    bool derived = false;            // not a Liberty function (clock enables)
};

struct Model {
    vector<GateKind> kinds;

    // Nets
    vector<string> net_name;
    vector<int> driver;              // gate, or -1 for a source
    vector<uint8_t> source;
    vector<uint8_t> observed;
    vector<uint8_t> dangling;        // unconnected cell output
    vector<uint8_t> cell_output;     // driven by a modelled cell or a flop state
    vector<int> physical_loads;
    vector<int> load_begin, load_gate, load_pin;
    vector<int8_t> constant;         // 0, 1, or -1 for a net that varies

    // Gates
    vector<int> kind, in_begin, out_begin, level;
    vector<uint8_t> nin, nout;
    vector<string> gate_name;
    vector<int> in_nets, out_nets;
    vector<int> order;
    int levels = 0;

    // Pseudo inputs and outputs
    vector<int> free_sources;        // nets, in pattern column order
    vector<int> source_column;       // net to column, or -1
    vector<string> column_name;
    vector<uint8_t> column_biased;
    vector<pair<int, int>> flops;    // capture gate, state net (-1 when QN is open)
    vector<int> output_ports;        // nets, in port order
    int primary_free = 0, flop_states = 0, primary_outputs = 0, captures = 0;
    int logic_cells = 0, flop_cells = 0, macro_cells = 0, clock_cells = 0, physical_cells = 0, gated_flops = 0;

    int nets() const { return (int)net_name.size(); }
    int gates() const { return (int)kind.size(); }
};

static int add_net(Model& model, unordered_map<string, int>& index, const string& name)
{
    auto found = index.find(name);
    if (found != index.end()) return found->second;
    int id = model.nets();
    index[name] = id;
    model.net_name.push_back(name);
    model.driver.push_back(-1);
    model.source.push_back(UNDRIVEN);
    model.observed.push_back(0);
    model.dangling.push_back(0);
    model.cell_output.push_back(0);
    model.physical_loads.push_back(0);
    return id;
}

static void drive(Model& model, int net, int gate, Source source)
{
    if (model.driver[net] >= 0 || model.source[net] != UNDRIVEN)
        fail("net " + model.net_name[net] + " has two drivers");
    model.driver[net] = gate;
    model.source[net] = gate >= 0 ? DRIVEN : source;
}

static Model build_model(const Netlist& netlist, const map<string, LibCell>& library, const Options& options)
{
    Model model;
    unordered_map<string, int> index;
    set<string> clock_ports(options.clocks.begin(), options.clocks.end());
    map<string, int> holds(options.holds.begin(), options.holds.end());

    // Resolve every instance's cell type
    map<string, CellType> used;
    vector<const CellType*> types(netlist.instances.size(), nullptr);
    for (size_t i = 0; i < netlist.instances.size(); i++) {
        const Instance& instance = netlist.instances[i];
        auto cell = library.find(instance.type);
        if (cell != library.end()) {
            auto found = used.find(instance.type);
            if (found == used.end()) found = used.emplace(instance.type, make_cell_type(cell->second)).first;
            types[i] = &found->second;
            for (auto& [pin, nets] : instance.pins)
                if (!found->second.direction.count(pin))
                    fail("instance " + instance.name + " uses pin " + pin + " that " + instance.type + " lacks");
        } else {
            bool physical = false;
            for (const string& prefix : options.physical)
                if (instance.type.rfind(prefix, 0) == 0) physical = true;
            if (!physical) fail("unknown cell " + instance.type + " (instance " + instance.name + ")");
        }
    }
    if (!netlist.assigns.empty()) fail("assign statements are not modelled (" + netlist.assigns[0].first + ")");

    // Ports
    for (auto& [name, direction] : netlist.ports) {
        int net = add_net(model, index, name);
        if (direction == 'i') {
            if (clock_ports.count(name)) drive(model, net, -1, HELD0);
            else if (holds.count(name)) drive(model, net, -1, holds[name] ? HELD1 : HELD0);
            else drive(model, net, -1, FREE);
        } else {
            model.observed[net] = 1;
            model.physical_loads[net]++;
            model.primary_outputs++;
            model.output_ports.push_back(net);
        }
    }
    for (auto& [port, level] : holds)
        if (!index.count(port)) fail("held port " + port + " is not in the netlist");
    for (const string& port : clock_ports)
        if (!index.count(port)) fail("clock port " + port + " is not in the netlist");

    // Clock network: forward from the clock ports through buffers, inverters,
    // clock gates and the clock multiplexer, up to the clock pins of the sinks.
    unordered_map<string, vector<pair<int, string>>> net_loads;
    unordered_map<string, vector<pair<int, string>>> net_drivers;
    for (size_t i = 0; i < netlist.instances.size(); i++) {
        if (!types[i]) continue;
        for (auto& [pin, nets] : netlist.instances[i].pins)
            for (const string& net : nets) {
                if (types[i]->direction.at(pin) == 'i') net_loads[net].push_back({(int)i, pin});
                else net_drivers[net].push_back({(int)i, pin});
            }
    }
    vector<uint8_t> clock_cell(netlist.instances.size(), 0);
    vector<string> pending(options.clocks.begin(), options.clocks.end());
    set<string> clock_nets;
    map<string, vector<int>> gating;   // clock gates on the way to each clock net
    while (!pending.empty()) {
        string net = pending.back();
        pending.pop_back();
        if (!clock_nets.insert(net).second) continue;
        for (auto& [cell, pin] : net_loads[net]) {
            const CellType& type = *types[cell];
            if (type.kind == Kind::FLOP || type.kind == Kind::MACRO) {
                if (!type.clock_pins.count(pin))
                    fail("clock net " + net + " reaches data pin " + netlist.instances[cell].name + "." + pin);
                continue;
            }
            if (type.kind == Kind::CLOCK_GATE && !type.clock_pins.count(pin))
                fail("clock net " + net + " reaches enable pin " + netlist.instances[cell].name + "." + pin);
            if (type.kind == Kind::PHYSICAL) continue;
            clock_cell[cell] = 1;
            vector<int> gates = gating[net];
            if (type.kind == Kind::CLOCK_GATE) gates.push_back(cell);
            for (auto& [output, nets] : netlist.instances[cell].pins)
                if (type.direction.at(output) == 'o')
                    for (const string& next : nets) {
                        auto known = gating.find(next);
                        if (known != gating.end() && known->second != gates)
                            fail("clock net " + next + " is reached through different clock gates");
                        gating[next] = gates;
                        pending.push_back(next);
                    }
        }
    }

    // A single-input cell whose every load is in the clock network (the
    // select inverter of the clock multiplexer) is counted with it. Cells
    // that drive the enable of a clock gate stay in the logic.
    for (bool changed = true; changed;) {
        changed = false;
        for (size_t i = 0; i < netlist.instances.size(); i++) {
            if (!types[i] || clock_cell[i] || types[i]->kind != Kind::LOGIC || types[i]->inputs.size() != 1) continue;
            bool only_clock = false;
            for (auto& [pin, nets] : netlist.instances[i].pins)
                if (types[i]->direction.at(pin) == 'o')
                    for (const string& net : nets) {
                        auto& loads = net_loads[net];
                        only_clock = !loads.empty();
                        for (auto& [cell, load_pin] : loads) {
                            if (!clock_cell[cell]) only_clock = false;
                            if (!options.ignore_clock_gates && types[cell]->kind == Kind::CLOCK_GATE &&
                                !types[cell]->clock_pins.count(load_pin))
                                only_clock = false;
                        }
                    }
            if (only_clock) clock_cell[i] = 1, changed = true;
        }
    }

    // Gates, flip-flop states and captures
    unordered_map<string, int> kind_index;
    auto add_kind = [&](const GateKind& kind) {
        auto known = kind_index.find(kind.cell);
        if (known == kind_index.end()) {
            known = kind_index.emplace(kind.cell, (int)model.kinds.size()).first;
            model.kinds.push_back(kind);
        }
        model.kind.push_back(known->second);
    };

    // A clock gate passes the edge when its enable or test enable, latched
    // while the clock is low, is 1. The OR of its inputs other than the clock
    // is modelled as a gate whose output feeds the captures behind it.
    map<int, int> enable_net;
    auto clock_enable = [&](int cell) -> int {
        auto found = enable_net.find(cell);
        if (found != enable_net.end()) return found->second;
        const Instance& instance = netlist.instances[cell];
        const CellType& type = *types[cell];
        GateKind kind;
        kind.cell = type.name + " enable";
        kind.derived = true;
        kind.outputs = {"enable"};
        Program program;
        int gate = model.gates();
        model.gate_name.push_back(instance.name);
        model.in_begin.push_back((int)model.in_nets.size());
        model.out_begin.push_back((int)model.out_nets.size());
        for (auto& [pin, nets] : instance.pins) {
            if (type.direction.at(pin) != 'i' || type.clock_pins.count(pin)) continue;
            if (nets.size() != 1) fail("clock gate " + instance.name + " pin " + pin + " is not a single net");
            int net = add_net(model, index, nets[0]);
            if (nets[0].compare(0, 2, "1'") == 0 && model.source[net] == UNDRIVEN)
                drive(model, net, -1, nets[0] == "1'b1" ? HELD1 : HELD0);
            program.code.push_back({PUSH, (uint8_t)kind.pins.size()});
            if (!kind.pins.empty()) program.code.push_back({OR, 0});
            kind.pins.push_back(pin);
            model.in_nets.push_back(net);
        }
        if (kind.pins.empty()) fail("clock gate " + instance.name + " has no enable");
        kind.programs = {program};
        model.nin.push_back((uint8_t)kind.pins.size());
        int net = add_net(model, index, instance.name + "/enable");
        drive(model, net, gate, DRIVEN);
        model.out_nets.push_back(net);
        model.nout.push_back(1);
        add_kind(kind);
        enable_net[cell] = net;
        return net;
    };
    if (!options.ignore_clock_gates)
        for (size_t i = 0; i < netlist.instances.size(); i++)
            if (types[i] && types[i]->kind == Kind::CLOCK_GATE) clock_enable((int)i);
    for (size_t i = 0; i < netlist.instances.size(); i++) {
        const Instance& instance = netlist.instances[i];
        if (!types[i]) { model.physical_cells++; continue; }
        const CellType& type = *types[i];
        map<string, const vector<string>*> pins;
        for (auto& [pin, nets] : instance.pins) pins[pin] = &nets;

        // Physical loads, for telling fanout branches apart
        if (type.kind != Kind::PHYSICAL)
            for (auto& [pin, nets] : instance.pins)
                if (type.direction.at(pin) == 'i')
                    for (const string& net : nets) {
                        if (net.compare(0, 2, "1'") == 0) continue;
                        model.physical_loads[add_net(model, index, net)]++;
                    }

        if (type.kind == Kind::PHYSICAL) { model.physical_cells++; continue; }
        if (clock_cell[i] || type.kind == Kind::CLOCK_GATE) {
            model.clock_cells++;
            for (auto& [pin, nets] : instance.pins)
                if (type.direction.at(pin) == 'o')
                    for (const string& net : nets) drive(model, add_net(model, index, net), -1, HELD0);
            continue;
        }
        if (type.kind == Kind::MACRO) {
            model.macro_cells++;
            for (auto& [pin, nets] : instance.pins)
                if (type.direction.at(pin) == 'o')
                    for (const string& net : nets) drive(model, add_net(model, index, net), -1, MACRO_ZERO);
            continue;
        }

        auto single_net = [&](const string& pin, bool required) -> int {
            auto found = pins.find(pin);
            if (found == pins.end() || found->second->empty()) {
                if (required) fail("instance " + instance.name + " leaves input " + pin + " open");
                return -1;
            }
            if (found->second->size() != 1) fail("instance " + instance.name + " pin " + pin + " is a bus");
            const string& net = found->second->front();
            if (net.compare(0, 2, "1'") == 0) {
                int tie = add_net(model, index, net);
                if (model.source[tie] == UNDRIVEN) drive(model, tie, -1, net == "1'b1" ? HELD1 : HELD0);
                return tie;
            }
            return add_net(model, index, net);
        };

        for (auto& [pin, nets] : instance.pins)
            if (type.direction.at(pin) == 'i' && type.clock_pins.count(pin) == 0 &&
                find(type.inputs.begin(), type.inputs.end(), pin) == type.inputs.end())
                fail("instance " + instance.name + " pin " + pin + " has no role in the model");

        GateKind kind;
        kind.cell = type.name;
        kind.pins = type.inputs;
        kind.outputs = type.outputs;
        kind.programs = type.programs;
        kind.inverting = type.inverting;
        int gate = model.gates();
        model.gate_name.push_back(instance.name);
        model.in_begin.push_back((int)model.in_nets.size());
        model.out_begin.push_back((int)model.out_nets.size());
        model.nin.push_back((uint8_t)type.inputs.size());
        for (const string& pin : type.inputs) model.in_nets.push_back(single_net(pin, true));

        if (type.kind == Kind::FLOP) {
            kind.capture = true;
            kind.cell = type.name + " capture";
            model.flop_cells++;
            int capture = add_net(model, index, instance.name + "/capture");
            model.observed[capture] = 1;
            drive(model, capture, gate, DRIVEN);
            model.out_nets.push_back(capture);
            model.nout.push_back(1);
            model.captures++;
            int state = single_net(type.state_output, false);
            model.flops.push_back({gate, state});
            if (state >= 0) {
                drive(model, state, -1, FREE);
                model.cell_output[state] = 1;
                model.flop_states++;
            }

            // Behind clock gates the flop keeps its state unless every gate is
            // enabled. The state and enable pins are not cell pins.
            vector<int> gates;
            for (const string& pin : type.clock_pins) {
                auto found = pins.find(pin);
                if (found == pins.end() || found->second->size() != 1) continue;
                auto path = gating.find(found->second->front());
                if (path != gating.end()) gates = path->second;
            }
            if (!gates.empty() && !options.ignore_clock_gates) {
                if (state < 0) fail("gated flip-flop " + instance.name + " has no state output");
                vector<int> enables;
                for (int cell : gates) enables.push_back(enable_net.at(cell));
                int n = (int)kind.pins.size();
                kind.physical_pins = n;
                kind.derived = true;
                kind.cell += " gated";
                if (gates.size() > 1) kind.cell += " " + to_string(gates.size());
                kind.pins.push_back("state");
                for (size_t e = 0; e < enables.size(); e++) kind.pins.push_back("enable" + to_string(e + 1));
                Program& program = kind.programs[0];
                auto all_enabled = [&]() {
                    for (size_t e = 0; e < enables.size(); e++) {
                        program.code.push_back({PUSH, (uint8_t)(n + 1 + e)});
                        if (e) program.code.push_back({AND, 0});
                    }
                };
                all_enabled();
                program.code.push_back({AND, 0});
                program.code.push_back({PUSH, (uint8_t)n});
                all_enabled();
                program.code.push_back({NOT, 0});
                program.code.push_back({AND, 0});
                program.code.push_back({OR, 0});
                model.in_nets.push_back(state);
                for (int net : enables) model.in_nets.push_back(net);
                model.nin.back() = (uint8_t)kind.pins.size();
                model.gated_flops++;
            }
        } else {
            model.logic_cells++;
            model.nout.push_back((uint8_t)type.outputs.size());
            for (const string& pin : type.outputs) {
                int net = single_net(pin, false);
                if (net < 0) {
                    net = add_net(model, index, instance.name + "/" + pin);
                    model.dangling[net] = 1;
                }
                drive(model, net, gate, DRIVEN);
                model.cell_output[net] = 1;
                model.out_nets.push_back(net);
            }
        }
        add_kind(kind);
    }

    // Every net used by the model must have a driver
    for (int net : model.in_nets)
        if (model.source[net] == UNDRIVEN) fail("net " + model.net_name[net] + " has no driver");
    for (int net = 0; net < model.nets(); net++)
        if (model.observed[net] && model.source[net] == UNDRIVEN) fail("output " + model.net_name[net] + " has no driver");

    // Loads
    int nets = model.nets();
    vector<int> count(nets + 1, 0);
    for (int gate = 0; gate < model.gates(); gate++)
        for (int k = 0; k < model.nin[gate]; k++) count[model.in_nets[model.in_begin[gate] + k] + 1]++;
    for (int net = 0; net < nets; net++) count[net + 1] += count[net];
    model.load_begin = count;
    model.load_gate.assign(count[nets], 0);
    model.load_pin.assign(count[nets], 0);
    vector<int> fill(count.begin(), count.end() - 1);
    for (int gate = 0; gate < model.gates(); gate++)
        for (int k = 0; k < model.nin[gate]; k++) {
            int net = model.in_nets[model.in_begin[gate] + k];
            model.load_gate[fill[net]] = gate;
            model.load_pin[fill[net]++] = k;
        }

    // Levels, in topological order
    model.level.assign(model.gates(), 0);
    vector<int> waiting(model.gates(), 0);
    vector<int> ready;
    for (int gate = 0; gate < model.gates(); gate++) {
        for (int k = 0; k < model.nin[gate]; k++)
            if (model.driver[model.in_nets[model.in_begin[gate] + k]] >= 0) waiting[gate]++;
        if (!waiting[gate]) ready.push_back(gate);
    }
    while (!ready.empty()) {
        int gate = ready.back();
        ready.pop_back();
        model.order.push_back(gate);
        for (int o = 0; o < model.nout[gate]; o++) {
            int net = model.out_nets[model.out_begin[gate] + o];
            for (int l = model.load_begin[net]; l < model.load_begin[net + 1]; l++) {
                int load = model.load_gate[l];
                model.level[load] = max(model.level[load], model.level[gate] + 1);
                if (--waiting[load] == 0) ready.push_back(load);
            }
        }
    }
    if ((int)model.order.size() != model.gates()) fail("combinational loop among " + to_string(model.gates() - model.order.size()) + " gates");
    stable_sort(model.order.begin(), model.order.end(), [&](int a, int b) { return model.level[a] < model.level[b]; });
    for (int gate = 0; gate < model.gates(); gate++) model.levels = max(model.levels, model.level[gate] + 1);

    // Pseudo inputs: free primary inputs first, then flip-flop states
    model.source_column.assign(nets, -1);
    set<string> biased(options.biased.begin(), options.biased.end());
    for (auto& [name, direction] : netlist.ports) {
        int net = index[name];
        if (direction == 'i' && model.source[net] == FREE) {
            model.source_column[net] = (int)model.free_sources.size();
            model.free_sources.push_back(net);
            model.column_name.push_back(name);
            model.column_biased.push_back(biased.count(name) ? 1 : 0);
            model.primary_free++;
        }
    }
    for (int net = 0; net < nets; net++)
        if (model.source[net] == FREE && model.source_column[net] < 0) {
            model.source_column[net] = (int)model.free_sources.size();
            model.free_sources.push_back(net);
            model.column_name.push_back(model.net_name[net]);
            model.column_biased.push_back(0);
        }
    return model;
}

// ============================================================================
// Constants and observability under the test-mode inputs
// ============================================================================

// Evaluates output `output` of a gate over every completion of its varying
// inputs. `flip` names one input that is forced to 0 and then to 1 instead,
// and the result tells whether that input can change the output.
static bool enumerate_gate(const Model& model, int gate, int output, int flip, bool& seen0, bool& seen1)
{
    const Program& program = model.kinds[model.kind[gate]].programs[output];
    int inputs = model.nin[gate];
    vector<int> varying;
    for (int k = 0; k < inputs; k++)
        if (k != flip && model.constant[model.in_nets[model.in_begin[gate] + k]] < 0) varying.push_back(k);
    int free_count = (int)varying.size();
    u64 total = 1ull << free_count;
    u64 in[16];
    bool sensitive = false;
    seen0 = seen1 = false;
    for (u64 base = 0; base < total; base += 64) {
        u64 lanes = min<u64>(64, total - base);
        u64 mask = lanes == 64 ? ALL : ((1ull << lanes) - 1);
        for (int k = 0; k < inputs; k++) {
            int value = model.constant[model.in_nets[model.in_begin[gate] + k]];
            in[k] = value == 1 ? ALL : 0;
        }
        for (int v = 0; v < free_count; v++) {
            u64 word = 0;
            for (u64 lane = 0; lane < lanes; lane++)
                if (((base + lane) >> v) & 1) word |= 1ull << lane;
            in[varying[v]] = word;
        }
        if (flip >= 0) {
            in[flip] = 0;
            u64 low = run(program, in);
            in[flip] = ALL;
            u64 high = run(program, in);
            if ((low ^ high) & mask) sensitive = true;
        } else {
            u64 out = run(program, in) & mask;
            if (out) seen1 = true;
            if (out != mask) seen0 = true;
        }
    }
    return sensitive;
}

static void propagate_constants(Model& model)
{
    model.constant.assign(model.nets(), -1);
    for (int net = 0; net < model.nets(); net++) {
        if (model.source[net] == HELD0 || model.source[net] == MACRO_ZERO) model.constant[net] = 0;
        if (model.source[net] == HELD1) model.constant[net] = 1;
    }
    for (int gate : model.order) {
        if (model.kinds[model.kind[gate]].capture) continue;
        bool any_constant = model.nin[gate] == 0;
        for (int k = 0; k < model.nin[gate]; k++)
            if (model.constant[model.in_nets[model.in_begin[gate] + k]] >= 0) any_constant = true;
        if (!any_constant) continue;
        for (int o = 0; o < model.nout[gate]; o++) {
            bool seen0, seen1;
            enumerate_gate(model, gate, o, -1, seen0, seen1);
            if (seen0 != seen1) model.constant[model.out_nets[model.out_begin[gate] + o]] = seen1 ? 1 : 0;
        }
    }
}

// A pin is sensitive when some completion of the other varying inputs lets
// it change an observable output. Constants cannot be changed by a fault on
// a varying net, so this is exact for such faults and only used for them.
static void observability(const Model& model, vector<uint8_t>& net_observable, vector<uint8_t>& pin_sensitive)
{
    net_observable.assign(model.nets(), 0);
    pin_sensitive.assign(model.in_nets.size(), 0);
    for (int net = 0; net < model.nets(); net++)
        if (model.observed[net]) net_observable[net] = 1;
    for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
        int gate = *it;
        for (int k = 0; k < model.nin[gate]; k++) {
            bool sensitive = false;
            for (int o = 0; o < model.nout[gate] && !sensitive; o++) {
                int out = model.out_nets[model.out_begin[gate] + o];
                if (!net_observable[out] || model.constant[out] >= 0) continue;
                bool seen0, seen1;
                sensitive = enumerate_gate(model, gate, o, k, seen0, seen1);
            }
            if (sensitive) {
                pin_sensitive[model.in_begin[gate] + k] = 1;
                net_observable[model.in_nets[model.in_begin[gate] + k]] = 1;
            }
        }
    }
}

// ============================================================================
// Faults
// ============================================================================

enum Status : uint8_t { UNDETECTED, TARGETED, DETECTED_RANDOM, DETECTED_SAT, TIED, BLOCKED, REDUNDANT, ABORTED };

struct Fault {
    int net;
    int gate;      // -1 for a stem fault
    int pin;
    int value;
};

struct FaultList {
    vector<Fault> faults;
    vector<int> representative;
    vector<int> class_size;
    vector<atomic<uint8_t>> status;
    int stems = 0, branches = 0;
};

static int find_root(vector<int>& parent, int x)
{
    while (parent[x] != x) x = parent[x] = parent[parent[x]];
    return x;
}

static void build_faults(const Model& model, FaultList& list)
{
    vector<int> stem(model.nets(), -1), branch(model.in_nets.size(), -1);
    for (int net = 0; net < model.nets(); net++) {
        if (!model.cell_output[net] || model.dangling[net]) continue;
        stem[net] = (int)list.faults.size();
        list.faults.push_back({net, -1, 0, 0});
        list.faults.push_back({net, -1, 0, 1});
        list.stems += 2;
    }
    for (int gate = 0; gate < model.gates(); gate++)
        for (int k = 0; k < model.nin[gate]; k++) {
            int physical = model.kinds[model.kind[gate]].physical_pins;
            if (physical >= 0 && k >= physical) continue;
            int slot = model.in_begin[gate] + k;
            int net = model.in_nets[slot];
            if (model.physical_loads[net] < 2) continue;
            branch[slot] = (int)list.faults.size();
            list.faults.push_back({net, gate, k, 0});
            list.faults.push_back({net, gate, k, 1});
            list.branches += 2;
        }

    // Buffers and inverters: the input fault is the output fault
    vector<int> parent(list.faults.size());
    for (size_t i = 0; i < parent.size(); i++) parent[i] = (int)i;
    for (int gate = 0; gate < model.gates(); gate++) {
        int inverting = model.kinds[model.kind[gate]].inverting;
        if (inverting < 0) continue;
        int out = stem[model.out_nets[model.out_begin[gate]]];
        int slot = model.in_begin[gate];
        int in = branch[slot] >= 0 ? branch[slot] : stem[model.in_nets[slot]];
        if (in < 0 || out < 0) continue;
        for (int value = 0; value < 2; value++)
            parent[find_root(parent, in + value)] = find_root(parent, out + (value ^ inverting));
    }
    list.representative.resize(list.faults.size());
    list.class_size.assign(list.faults.size(), 0);
    for (size_t i = 0; i < parent.size(); i++) {
        list.representative[i] = find_root(parent, (int)i);
        list.class_size[list.representative[i]]++;
    }
    list.status = vector<atomic<uint8_t>>(list.faults.size());
    for (auto& status : list.status) status = UNDETECTED;
}

static string fault_name(const Model& model, const Fault& fault)
{
    string site = fault.gate < 0 ? model.net_name[fault.net]
                                 : model.gate_name[fault.gate] + "/" + model.kinds[model.kind[fault.gate]].pins[fault.pin];
    return site + (fault.value ? " stuck-at-1" : " stuck-at-0");
}

// ============================================================================
// Parallel-pattern simulation
// ============================================================================

static inline void gather(const Model& model, int gate, const u64* values, u64* in)
{
    const int* nets = &model.in_nets[model.in_begin[gate]];
    for (int k = 0; k < model.nin[gate]; k++) in[k] = values[nets[k]];
}

static void good_simulation(const Model& model, vector<u64>& good)
{
    u64 in[16];
    for (int gate : model.order) {
        gather(model, gate, good.data(), in);
        const GateKind& kind = model.kinds[model.kind[gate]];
        for (int o = 0; o < model.nout[gate]; o++) good[model.out_nets[model.out_begin[gate] + o]] = run(kind.programs[o], in);
    }
}

static void set_sources(const Model& model, const vector<u64>& columns, vector<u64>& good)
{
    for (int net = 0; net < model.nets(); net++) {
        switch (model.source[net]) {
        case HELD1: good[net] = ALL; break;
        case HELD0: case MACRO_ZERO: good[net] = 0; break;
        default: break;
        }
    }
    for (size_t column = 0; column < model.free_sources.size(); column++) good[model.free_sources[column]] = columns[column];
}

struct SimContext {
    vector<u64> value;
    vector<uint32_t> net_mark, gate_mark;
    vector<vector<int>> bucket;
    uint32_t epoch = 0;

    explicit SimContext(const Model& model)
        : value(model.nets()), net_mark(model.nets(), 0), gate_mark(model.gates(), 0), bucket(model.levels + 1) {}
};

static inline u64 lane_mask(size_t count) { return count >= 64 ? ALL : (1ull << count) - 1; }

// Returns the patterns of the block, among `lanes`, that detect the fault.
// With `first` set it stops at the first observed difference.
static u64 simulate_fault(const Model& model, const Fault& fault, const vector<u64>& good, SimContext& context, bool first,
                          u64 lanes = ALL)
{
    uint32_t epoch = ++context.epoch;
    if (epoch == 0) {
        fill(context.net_mark.begin(), context.net_mark.end(), 0);
        fill(context.gate_mark.begin(), context.gate_mark.end(), 0);
        epoch = context.epoch = 1;
    }
    u64 detected = 0;
    int low = INT_MAX, high = -1;
    auto schedule = [&](int net) {
        for (int l = model.load_begin[net]; l < model.load_begin[net + 1]; l++) {
            int gate = model.load_gate[l];
            if (context.gate_mark[gate] == epoch) continue;
            context.gate_mark[gate] = epoch;
            int level = model.level[gate];
            context.bucket[level].push_back(gate);
            low = min(low, level);
            high = max(high, level);
        }
    };
    auto assign = [&](int net, u64 value) {
        u64 difference = value ^ good[net];
        if (!difference) return;
        context.value[net] = value;
        context.net_mark[net] = epoch;
        if (model.observed[net]) detected |= difference & lanes;
        schedule(net);
    };
    auto evaluate = [&](int gate, int forced_pin, u64 forced) {
        u64 in[16];
        const int* nets = &model.in_nets[model.in_begin[gate]];
        for (int k = 0; k < model.nin[gate]; k++) in[k] = context.net_mark[nets[k]] == epoch ? context.value[nets[k]] : good[nets[k]];
        if (forced_pin >= 0) in[forced_pin] = forced;
        const GateKind& kind = model.kinds[model.kind[gate]];
        for (int o = 0; o < model.nout[gate]; o++) assign(model.out_nets[model.out_begin[gate] + o], run(kind.programs[o], in));
    };

    u64 stuck = fault.value ? ALL : 0;
    if (fault.gate < 0) assign(fault.net, stuck);
    else evaluate(fault.gate, fault.pin, stuck);

    for (int level = low; level <= high; level++) {
        if (detected && first) break;
        auto& gates = context.bucket[level];
        for (size_t i = 0; i < gates.size(); i++) evaluate(gates[i], -1, 0);
    }
    for (int level = low; level <= high; level++) context.bucket[level].clear();
    return detected;
}

// ============================================================================
// Patterns
// ============================================================================

struct Pattern {
    vector<u64> bits;   // one bit per pseudo input column
};

static void pack_block(const Model& model, const vector<Pattern>& patterns, size_t begin, size_t count, vector<u64>& columns)
{
    size_t width = model.free_sources.size();
    columns.assign(width, 0);
    for (size_t p = 0; p < count; p++) {
        const Pattern& pattern = patterns[begin + p];
        for (size_t column = 0; column < width; column++)
            if ((pattern.bits[column >> 6] >> (column & 63)) & 1) columns[column] |= 1ull << p;
    }
}

static Pattern unpack_pattern(const Model& model, const vector<u64>& columns, int lane)
{
    size_t width = model.free_sources.size();
    Pattern pattern;
    pattern.bits.assign((width + 63) / 64, 0);
    for (size_t column = 0; column < width; column++)
        if ((columns[column] >> lane) & 1) pattern.bits[column >> 6] |= 1ull << (column & 63);
    return pattern;
}

template <typename Body>
static void parallel(int threads, Body body)
{
    vector<thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(body, t);
    for (auto& worker : pool) worker.join();
}

// ============================================================================
// SAT test generation
// ============================================================================

enum class Verdict { SAT, UNSAT, UNKNOWN, UNOBSERVED };

class SatWorker {
public:
    SatWorker(const Model& model, const Options& options)
        : model_(model), options_(options), good_(model.nets(), nullptr), bad_(model.nets(), nullptr),
          good_mark_(model.nets(), 0), bad_mark_(model.nets(), 0), gate_mark_(model.gates(), 0)
    {
        reset_context();
        for (size_t k = 0; k < model.kinds.size(); k++)
            if (model.kinds[k].cell == options.corrupt_cell) corrupt_kind_ = (int)k;
    }

    ~SatWorker()
    {
        solver_.reset();
        variables_.reset();
        keep_.reset();
        context_.reset();
    }

    // Builds the miter of a fault and solves it without constraints.
    Verdict target(const Fault& fault)
    {
        if (++uses_ > 400) reset_context();
        keep_.reset(new z3::expr_vector(*context_));
        epoch_++;
        double begin = now();
        build(fault);
        if (observations_.empty()) return Verdict::UNOBSERVED;
        solver_.reset(new z3::solver(*context_));
        solver_->set(limits(options_.sat_rlimit));
        z3::expr_vector differences(*context_);
        for (Z3_ast difference : observations_) differences.push_back(z3::expr(*context_, difference));
        solver_->add(z3::mk_or(differences));
        double built = now();
        build_seconds += built - begin;
        uint64_t used = spent();
        z3::check_result result = solver_->check();
        solve_seconds += now() - built;
        last_units = spent() - used;
        solve_units += last_units;
        if (result == z3::unsat) return Verdict::UNSAT;
        if (result == z3::unknown) return Verdict::UNKNOWN;
        read_model();
        return Verdict::SAT;
    }

    // Solves again with the care bits of a pattern under construction.
    bool solve_with(const vector<int8_t>& assigned)
    {
        z3::expr_vector assumptions(*context_);
        for (int column : support_) {
            if (assigned[column] < 0) continue;
            z3::expr variable = (*variables_)[column];
            assumptions.push_back(assigned[column] ? variable : !variable);
        }
        if (assumptions.empty()) return true;
        solver_->set(limits(options_.sat_rlimit / 4));
        double begin = now();
        uint64_t used = spent();
        z3::check_result result = solver_->check(assumptions);
        merge_seconds += now() - begin;
        merge_units += spent() - used;
        if (result != z3::sat) return false;
        read_model();
        return true;
    }

    const vector<int>& support() const { return support_; }
    double build_seconds = 0, solve_seconds = 0, merge_seconds = 0;
    uint64_t last_units = 0, solve_units = 0, merge_units = 0;
    const vector<int8_t>& values() const { return values_; }

private:
    const Model& model_;
    const Options& options_;
    unique_ptr<z3::context> context_;
    unique_ptr<z3::expr_vector> variables_, keep_;
    unique_ptr<z3::solver> solver_;
    vector<Z3_ast> good_, bad_;
    vector<uint32_t> good_mark_, bad_mark_, gate_mark_;
    uint32_t epoch_ = 0;
    int uses_ = 0;
    int corrupt_kind_ = -1;
    vector<Z3_ast> observations_;
    vector<int> support_;
    vector<int8_t> values_;

    void reset_context()
    {
        solver_.reset();
        variables_.reset();
        keep_.reset();
        context_.reset(new z3::context());
        variables_.reset(new z3::expr_vector(*context_));
        for (size_t column = 0; column < model_.free_sources.size(); column++)
            variables_->push_back(context_->bool_const(("x" + to_string(column)).c_str()));
        keep_.reset(new z3::expr_vector(*context_));
        uses_ = 0;
    }

    // A resource limit rather than a time-out, so that a verdict does not
    // depend on the machine load. The count is per context and cumulative.
    z3::params limits(unsigned units)
    {
        z3::params parameters(*context_);
        parameters.set("rlimit", units);
        parameters.set("random_seed", options_.seed);
        return parameters;
    }

    uint64_t spent()
    {
        z3::stats statistics = solver_->statistics();
        for (unsigned i = 0; i < statistics.size(); i++)
            if (statistics.key(i) == "rlimit count")
                return statistics.is_uint(i) ? statistics.uint_value(i) : (uint64_t)statistics.double_value(i);
        fail("internal: the solver reports no resource count");
    }

    Z3_ast hold(Z3_ast ast)
    {
        keep_->push_back(z3::expr(*context_, ast));
        return ast;
    }

    Z3_ast constant(bool value) { return hold(value ? Z3_mk_true(*context_) : Z3_mk_false(*context_)); }

    Z3_ast apply(int gate, int output, const Z3_ast* in)
    {
        const Program& program = model_.kinds[model_.kind[gate]].programs[output];
        Z3_ast stack[STACK];
        int top = 0;
        Z3_context c = *context_;
        for (const Instr& instr : program.code) {
            switch (instr.op) {
            case PUSH: stack[top++] = in[instr.arg]; break;
            case ZERO: stack[top++] = constant(false); break;
            case ONE: stack[top++] = constant(true); break;
            case NOT: stack[top - 1] = hold(Z3_mk_not(c, stack[top - 1])); break;
            case AND: case OR: case XOR: {
                Z3_ast pair[2] = {stack[top - 2], stack[top - 1]};
                top--;
                stack[top - 1] = hold(instr.op == AND ? Z3_mk_and(c, 2, pair)
                                    : instr.op == OR ? Z3_mk_or(c, 2, pair)
                                                     : Z3_mk_xor(c, pair[0], pair[1]));
                break;
            }
            }
        }
        // Only for showing that the cross-check catches a wrong model
        if (model_.kind[gate] == corrupt_kind_) return hold(Z3_mk_not(c, stack[0]));
        return stack[0];
    }

    void build(const Fault& fault)
    {
        uint32_t epoch = epoch_;
        observations_.clear();
        support_.clear();

        // Fanout cone of the fault site
        vector<int> cone;
        vector<int> queue;
        auto push_loads = [&](int net) {
            for (int l = model_.load_begin[net]; l < model_.load_begin[net + 1]; l++) {
                int gate = model_.load_gate[l];
                if (gate_mark_[gate] != epoch) gate_mark_[gate] = epoch, cone.push_back(gate);
            }
        };
        if (fault.gate < 0) push_loads(fault.net);
        else gate_mark_[fault.gate] = epoch, cone.push_back(fault.gate);
        for (size_t i = 0; i < cone.size(); i++)
            for (int o = 0; o < model_.nout[cone[i]]; o++) push_loads(model_.out_nets[model_.out_begin[cone[i]] + o]);
        sort(cone.begin(), cone.end(), [&](int a, int b) { return model_.level[a] < model_.level[b]; });

        // Fanin of everything the cone reads or compares
        vector<int> fanin;
        vector<int> stack;
        auto need = [&](int net) {
            if (good_mark_[net] == epoch) return;
            good_mark_[net] = epoch;
            good_[net] = nullptr;
            stack.push_back(net);
        };
        need(fault.net);
        for (int gate : cone) {
            for (int k = 0; k < model_.nin[gate]; k++) need(model_.in_nets[model_.in_begin[gate] + k]);
            for (int o = 0; o < model_.nout[gate]; o++) need(model_.out_nets[model_.out_begin[gate] + o]);
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (model_.constant[net] >= 0) { good_[net] = constant(model_.constant[net]); continue; }
            int driver = model_.driver[net];
            if (driver < 0) {
                int column = model_.source_column[net];
                if (column < 0) fail("internal: varying source without column " + model_.net_name[net]);
                good_[net] = (*variables_)[column];
                support_.push_back(column);
                continue;
            }
            if (gate_mark_[driver] != epoch + 0x80000000u) {
                gate_mark_[driver] = epoch + 0x80000000u;
                fanin.push_back(driver);
                for (int k = 0; k < model_.nin[driver]; k++) need(model_.in_nets[model_.in_begin[driver] + k]);
            }
        }
        sort(fanin.begin(), fanin.end(), [&](int a, int b) { return model_.level[a] < model_.level[b]; });
        for (int gate : fanin) {
            Z3_ast in[16];
            for (int k = 0; k < model_.nin[gate]; k++) in[k] = good_[model_.in_nets[model_.in_begin[gate] + k]];
            for (int o = 0; o < model_.nout[gate]; o++) {
                int net = model_.out_nets[model_.out_begin[gate] + o];
                if (good_mark_[net] == epoch && !good_[net]) good_[net] = apply(gate, o, in);
            }
        }

        // Faulty machine
        auto faulty = [&](int net) { return bad_mark_[net] == epoch ? bad_[net] : good_[net]; };
        auto compare = [&](int net) {
            if (!model_.observed[net]) return;
            Z3_ast difference = hold(Z3_mk_xor(*context_, good_[net], bad_[net]));
            observations_.push_back(difference);
        };
        if (fault.gate < 0) {
            bad_[fault.net] = constant(fault.value);
            bad_mark_[fault.net] = epoch;
            compare(fault.net);
        }
        for (int gate : cone) {
            Z3_ast in[16];
            for (int k = 0; k < model_.nin[gate]; k++) in[k] = faulty(model_.in_nets[model_.in_begin[gate] + k]);
            if (gate == fault.gate) in[fault.pin] = constant(fault.value);
            for (int o = 0; o < model_.nout[gate]; o++) {
                int net = model_.out_nets[model_.out_begin[gate] + o];
                bad_[net] = apply(gate, o, in);
                bad_mark_[net] = epoch;
                compare(net);
            }
        }
        sort(support_.begin(), support_.end());
        if (epoch_ >= 0x7fffff00u) fail("internal: epoch overflow");
    }

    void read_model()
    {
        z3::model model = solver_->get_model();
        values_.assign(support_.size(), 0);
        for (size_t i = 0; i < support_.size(); i++)
            values_[i] = model.eval((*variables_)[support_[i]], true).is_true() ? 1 : 0;
    }
};

// ============================================================================
// Run
// ============================================================================

struct Run {
    const Options& options;
    Model& model;
    FaultList& list;
    double start, deadline;
    vector<Pattern> random_kept, deterministic;
    mutex lock;
    atomic<bool> timed_out{false};
    int random_blocks = 0, random_patterns = 0;
    size_t random_needed = 0;
    int sat_calls = 0, sat_merged = 0, sat_batches = 0;
    double random_seconds = 0, sat_seconds = 0, compaction_seconds = 0;
    vector<int> work;   // representatives left for the SAT phase

    Run(const Options& o, Model& m, FaultList& l) : options(o), model(m), list(l)
    {
        start = now();
        deadline = start + o.time_limit;
    }

    bool late()
    {
        if (now() > deadline) timed_out = true;
        return timed_out;
    }

    // Fault simulation of one block over a list of representatives. A fault
    // whose status is in `from` and that is detected moves to `to`.
    void simulate_block(const vector<u64>& good, const vector<int>& faults, set<uint8_t> from, uint8_t to,
                        vector<int>* first_lane)
    {
        int threads = options.threads;
        parallel(threads, [&](int t) {
            SimContext context(model);
            for (size_t i = t; i < faults.size(); i += threads) {
                int f = faults[i];
                uint8_t status = list.status[f];
                if (!from.count(status)) continue;
                u64 detected = simulate_fault(model, list.faults[f], good, context, true);
                if (!detected) continue;
                if (list.status[f].compare_exchange_strong(status, to) && first_lane)
                    (*first_lane)[i] = __builtin_ctzll(detected);
            }
        });
    }

    // Random patterns
    void random_phase(vector<int>& open)
    {
        double begin = now();
        mt19937_64 generator(options.seed);
        size_t width = model.free_sources.size();
        vector<u64> columns(width), good(model.nets());
        int quiet = 0;
        while (random_blocks < options.random_max_blocks && !open.empty()) {
            if (late()) break;
            for (size_t column = 0; column < width; column++) {
                columns[column] = generator();
                if (model.column_biased[column]) columns[column] |= generator() | generator();
            }
            set_sources(model, columns, good);
            good_simulation(model, good);
            vector<int> lane(open.size(), -1);
            simulate_block(good, open, {UNDETECTED}, DETECTED_RANDOM, &lane);
            u64 keep = 0;
            int found = 0;
            vector<int> still;
            for (size_t i = 0; i < open.size(); i++) {
                if (lane[i] >= 0) keep |= 1ull << lane[i], found += list.class_size[open[i]];
                else still.push_back(open[i]);
            }
            open.swap(still);
            for (int bit = 0; bit < 64; bit++)
                if ((keep >> bit) & 1) random_kept.push_back(unpack_pattern(model, columns, bit));
            random_blocks++;
            random_patterns += 64;
            if (random_blocks % 20 == 0 || found < options.random_stop)
                printf("random block %d: %d new faults, %zu classes open, %zu patterns kept\n", random_blocks, found,
                       open.size(), random_kept.size());
            fflush(stdout);
            quiet = found < options.random_stop ? quiet + 1 : 0;
            if (quiet >= 2) break;
        }
        random_seconds = now() - begin;
    }

    // Deterministic patterns. The open classes are taken in work-list order,
    // in batches that are dealt round-robin over a fixed number of lanes. A
    // lane owns its solver, open patterns and fill generator, and within a
    // batch it reads and writes only its own faults, so its results do not
    // depend on the threads or on timing. Patterns flushed in a batch are
    // fault-simulated against every open class at the batch boundary.
    struct Lane {
        SatWorker worker;
        SimContext context;
        mt19937_64 generator;
        vector<vector<int8_t>> slots;
        vector<vector<int>> targets;
        vector<Pattern> flushed;
        vector<int> faults;
        vector<uint64_t> units;
        int pending = 0, calls = 0, merged = 0, mismatches = 0;

        Lane(const Model& model, const Options& options, int index)
            : worker(model, options), context(model), generator(options.seed * 7919 + index + 1) {}
    };

    // Fills the don't-care bits of a lane's open patterns, checks every target
    // and drops the lane's own faults of the batch that the patterns detect.
    void flush(Lane& lane, size_t position)
    {
        if (lane.slots.empty()) return;
        size_t width = model.free_sources.size();
        size_t count = lane.slots.size();
        vector<u64> columns(width, 0), good(model.nets());
        for (size_t s = 0; s < count; s++)
            for (size_t column = 0; column < width; column++) {
                int value = lane.slots[s][column];
                if (value < 0) value = (int)(lane.generator() & 1);
                if (value) columns[column] |= 1ull << s;
            }
        set_sources(model, columns, good);
        good_simulation(model, good);

        // Cross-check: every target must fail in its own pattern
        for (size_t s = 0; s < count; s++)
            for (int f : lane.targets[s]) {
                u64 detected = simulate_fault(model, list.faults[f], good, lane.context, false, lane_mask(count));
                if (!((detected >> s) & 1)) {
                    lane.mismatches++;
                    lock_guard<mutex> guard(lock);
                    fprintf(stderr, "cross-check: the SAT pattern for %s does not detect it in simulation\n",
                            fault_name(model, list.faults[f]).c_str());
                }
                if (list.status[f] == TARGETED) list.status[f] = DETECTED_SAT;
            }
        for (size_t i = position; i < lane.faults.size(); i++) {
            int f = lane.faults[i];
            if (list.status[f] != UNDETECTED) continue;
            if (simulate_fault(model, list.faults[f], good, lane.context, true, lane_mask(count))) list.status[f] = DETECTED_SAT;
        }
        for (size_t s = 0; s < count; s++) lane.flushed.push_back(unpack_pattern(model, columns, (int)s));
        lane.slots.clear();
        lane.targets.clear();
        lane.pending = 0;
    }

    void run_lane(Lane& lane)
    {
        size_t width = model.free_sources.size();
        SatWorker& worker = lane.worker;
        for (size_t i = 0; i < lane.faults.size(); i++) {
            if (late() || lane.mismatches) break;
            int f = lane.faults[i];
            if (list.status[f] != UNDETECTED) continue;
            list.status[f] = TARGETED;
            lane.calls++;
            Verdict verdict = worker.target(list.faults[f]);
            if (verdict == Verdict::SAT || verdict == Verdict::UNSAT || verdict == Verdict::UNKNOWN)
                lane.units.push_back(worker.last_units);
            if (verdict != Verdict::SAT) {
                list.status[f] = verdict == Verdict::UNSAT ? REDUNDANT : verdict == Verdict::UNOBSERVED ? BLOCKED : ABORTED;
                continue;
            }

            // Merge into an open pattern where the care bits agree
            int chosen = -1;
            int tries = 0;
            for (int s = (int)lane.slots.size() - 1; s >= 0 && tries < options.merge_tries; s--) {
                bool overlap = false;
                for (int column : worker.support()) if (lane.slots[s][column] >= 0) { overlap = true; break; }
                if (!overlap) { chosen = s; break; }
                tries++;
                if (worker.solve_with(lane.slots[s])) { chosen = s; break; }
            }
            if (chosen >= 0) {
                lane.merged++;
            } else {
                if (lane.slots.size() == 64) flush(lane, i + 1);
                lane.slots.emplace_back(width, -1);
                lane.targets.emplace_back();
                chosen = (int)lane.slots.size() - 1;
            }
            const vector<int>& support = worker.support();
            const vector<int8_t>& values = worker.values();
            for (size_t k = 0; k < support.size(); k++) lane.slots[chosen][support[k]] = values[k];
            lane.targets[chosen].push_back(f);
            if (++lane.pending >= 256) flush(lane, i + 1);
        }
    }

    // Moves the patterns flushed in a batch to the set, in lane order, and
    // drops every open class that they detect.
    void collect(vector<unique_ptr<Lane>>& lanes)
    {
        size_t first = deterministic.size();
        for (auto& lane : lanes) {
            for (Pattern& pattern : lane->flushed) deterministic.push_back(move(pattern));
            lane->flushed.clear();
        }
        vector<int> open;
        for (int f : work) {
            uint8_t status = list.status[f];
            if (status == UNDETECTED || status == TARGETED || status == ABORTED) open.push_back(f);
        }
        vector<u64> columns, good(model.nets());
        for (size_t begin = first; begin < deterministic.size(); begin += 64) {
            size_t count = min<size_t>(64, deterministic.size() - begin);
            pack_block(model, deterministic, begin, count, columns);
            set_sources(model, columns, good);
            good_simulation(model, good);
            parallel(options.threads, [&](int t) {
                SimContext context(model);
                for (size_t i = t; i < open.size(); i += options.threads) {
                    int f = open[i];
                    if (list.status[f] == DETECTED_SAT) continue;
                    if (simulate_fault(model, list.faults[f], good, context, true, lane_mask(count))) list.status[f] = DETECTED_SAT;
                }
            });
        }
    }

    void sat_phase()
    {
        double begin = now();
        double report = begin + 60;
        size_t limit = options.sat_limit >= 0 ? min<size_t>(options.sat_limit, work.size()) : work.size();
        int threads = min(options.threads, options.lanes);
        vector<unique_ptr<Lane>> lanes;
        for (int l = 0; l < options.lanes; l++) lanes.emplace_back(new Lane(model, options, l));
        auto mismatches = [&] {
            int total = 0;
            for (auto& lane : lanes) total += lane->mismatches;
            return total;
        };

        size_t position = 0;
        int batches = 0;
        while (position < limit && !late() && !mismatches()) {
            for (auto& lane : lanes) lane->faults.clear();
            int taken = 0;
            for (; position < limit && taken < options.batch; position++) {
                int f = work[position];
                if (list.status[f] != UNDETECTED) continue;
                lanes[taken++ % options.lanes]->faults.push_back(f);
            }
            parallel(threads, [&](int t) {
                for (int l = t; l < options.lanes; l += threads) run_lane(*lanes[l]);
            });
            collect(lanes);
            batches++;
            if (now() > report) {
                report = now() + 60;
                size_t counts[8] = {0};
                int calls = 0;
                for (int w : work) counts[list.status[w]]++;
                for (auto& lane : lanes) calls += lane->calls;
                printf("SAT %6.0f s: %zu of %zu classes passed, %d batches, %d calls, %zu detected, %zu redundant, %zu aborted, %zu patterns\n",
                       now() - begin, position, limit, batches, calls, counts[DETECTED_SAT], counts[REDUNDANT],
                       counts[ABORTED], deterministic.size());
                fflush(stdout);
            }
        }

        // Patterns still open at the end
        if (!mismatches()) {
            parallel(threads, [&](int t) {
                for (int l = t; l < options.lanes; l += threads) lanes[l]->faults.clear(), flush(*lanes[l], 0);
            });
            collect(lanes);
        }

        vector<uint64_t> units;
        for (auto& lane : lanes) {
            sat_calls += lane->calls;
            sat_merged += lane->merged;
            units.insert(units.end(), lane->units.begin(), lane->units.end());
            const SatWorker& worker = lane->worker;
            printf("SAT lane %d: %d calls, build %.1f s, solve %.1f s (%.2e units), merge %.1f s (%.2e units)\n",
                   (int)(&lane - &lanes[0]), lane->calls, worker.build_seconds, worker.solve_seconds, (double)worker.solve_units,
                   worker.merge_seconds, (double)worker.merge_units);
        }
        sort(units.begin(), units.end());
        if (!units.empty())
            printf("SAT resource units per call: median %llu, 99%% %llu, 99.9%% %llu, largest %llu, limit %u\n",
                   (unsigned long long)units[units.size() / 2], (unsigned long long)units[units.size() * 99 / 100],
                   (unsigned long long)units[units.size() * 999 / 1000], (unsigned long long)units.back(), options.sat_rlimit);
        sat_batches = batches;
        sat_seconds = now() - begin;
        int wrong = mismatches();
        if (wrong) fail(to_string(wrong) + " SAT patterns do not detect their target fault in simulation", 3);
    }

    // One pass of fault dropping over the set, backwards or forwards. A
    // pattern is kept when it is the first of the pass to detect a fault.
    vector<uint8_t> compaction_pass(const vector<Pattern>& patterns, const vector<int>& detected, bool backwards)
    {
        vector<atomic<uint8_t>> dropped(list.faults.size());
        for (auto& flag : dropped) flag = 0;
        vector<uint8_t> needed(patterns.size(), 0);
        vector<u64> columns, good(model.nets());
        size_t blocks = (patterns.size() + 63) / 64;
        for (size_t step = 0; step < blocks; step++) {
            if (late()) break;
            size_t b = backwards ? blocks - 1 - step : step;
            size_t first = b * 64, count = min<size_t>(64, patterns.size() - first);
            pack_block(model, patterns, first, count, columns);
            set_sources(model, columns, good);
            good_simulation(model, good);
            vector<int> lane(detected.size(), -1);
            parallel(options.threads, [&](int t) {
                SimContext context(model);
                for (size_t i = t; i < detected.size(); i += options.threads) {
                    int f = detected[i];
                    if (dropped[f]) continue;
                    u64 mask = simulate_fault(model, list.faults[f], good, context, false, lane_mask(count));
                    if (mask) dropped[f] = 1, lane[i] = backwards ? 63 - __builtin_clzll(mask) : __builtin_ctzll(mask);
                }
            });
            for (int l : lane) if (l >= 0) needed[first + l] = 1;
        }
        return needed;
    }

    // Compaction passes, backwards first, until a pass removes nothing; then
    // a forward check that the kept set still detects every detected fault.
    vector<Pattern> compact(size_t& detected_check)
    {
        double begin = now();
        vector<Pattern> kept = random_kept;
        kept.insert(kept.end(), deterministic.begin(), deterministic.end());
        vector<uint8_t> from_random(kept.size(), 0);
        fill(from_random.begin(), from_random.begin() + random_kept.size(), 1);
        vector<int> detected;
        for (size_t f = 0; f < list.faults.size(); f++)
            if (list.representative[f] == (int)f &&
                (list.status[f] == DETECTED_RANDOM || list.status[f] == DETECTED_SAT))
                detected.push_back((int)f);

        for (int pass = 0; pass < 4 && !late(); pass++) {
            vector<uint8_t> needed = compaction_pass(kept, detected, pass % 2 == 0);
            vector<Pattern> next;
            vector<uint8_t> next_random;
            for (size_t p = 0; p < kept.size(); p++)
                if (needed[p]) next.push_back(move(kept[p])), next_random.push_back(from_random[p]);
            bool removed = next.size() < kept.size();
            printf("compaction pass %d (%s): %zu patterns kept\n", pass + 1, pass % 2 == 0 ? "backwards" : "forwards", next.size());
            fflush(stdout);
            kept.swap(next);
            from_random.swap(next_random);
            if (!removed) break;
        }
        random_needed = count(from_random.begin(), from_random.end(), 1);
        vector<u64> columns, good(model.nets());

        // Forward check of the kept set over every fault class
        vector<int> classes;
        for (size_t f = 0; f < list.faults.size(); f++) if (list.representative[f] == (int)f) classes.push_back((int)f);
        vector<atomic<uint8_t>> seen(list.faults.size());
        for (auto& flag : seen) flag = 0;
        for (size_t first = 0; first < kept.size(); first += 64) {
            if (late()) break;
            size_t count = min<size_t>(64, kept.size() - first);
            pack_block(model, kept, first, count, columns);
            set_sources(model, columns, good);
            good_simulation(model, good);
            parallel(options.threads, [&](int t) {
                SimContext context(model);
                for (size_t i = t; i < classes.size(); i += options.threads) {
                    int f = classes[i];
                    if (seen[f]) continue;
                    if (simulate_fault(model, list.faults[f], good, context, true, lane_mask(count))) seen[f] = 1;
                }
            });
        }
        detected_check = 0;
        int wrong = 0;
        for (int f : classes) {
            bool claimed = list.status[f] == DETECTED_RANDOM || list.status[f] == DETECTED_SAT;
            if (seen[f]) detected_check += list.class_size[f];
            if (seen[f] != claimed && !timed_out) {
                if (wrong++ < 10)
                    fprintf(stderr, "final check: %s is %s by the pattern set but was classed %d\n",
                            fault_name(model, list.faults[f]).c_str(), seen[f] ? "detected" : "missed", (int)list.status[f]);
            }
        }
        compaction_seconds = now() - begin;
        if (wrong) fail(to_string(wrong) + " fault classes disagree between generation and the final pattern set", 3);
        return kept;
    }
};

// ============================================================================
// Reports
// ============================================================================

static void write_patterns(const Model& model, const vector<Pattern>& patterns, const string& directory)
{
    string path = directory + "/pattern_inputs.txt";
    FILE* file = fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    fprintf(file, "# Generated by scripts/atpg/atpg.cpp. Column order of patterns.txt.\n");
    for (size_t column = 0; column < model.column_name.size(); column++)
        fprintf(file, "%zu %s\n", column, model.column_name[column].c_str());
    fclose(file);

    path = directory + "/patterns.txt";
    file = fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    fprintf(file, "# Generated by scripts/atpg/atpg.cpp. One capture pattern a line, bit k is\n");
    fprintf(file, "# pseudo input k of pattern_inputs.txt (flip-flop states are the QN values).\n");
    string line(model.free_sources.size(), '0');
    for (size_t p = 0; p < patterns.size(); p++) {
        for (size_t column = 0; column < line.size(); column++)
            line[column] = (patterns[p].bits[column >> 6] >> (column & 63)) & 1 ? '1' : '0';
        fprintf(file, "%zu %s\n", p, line.c_str());
    }
    fclose(file);
}

// Good-machine values of every kept pattern: the QN of each flip-flop after
// the capture edge, then the primary outputs, which the model observes
// before that edge.
static void write_captures(const Model& model, const vector<Pattern>& patterns, const string& directory)
{
    string path = directory + "/capture_columns.txt";
    FILE* file = fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    fprintf(file, "# Generated by scripts/atpg/atpg.cpp. Column order of captures.txt: flip-flop\n");
    fprintf(file, "# instance and its QN net, or primary output.\n");
    size_t column = 0;
    for (auto& [gate, state] : model.flops)
        fprintf(file, "%zu flop %s %s\n", column++, model.gate_name[gate].c_str(),
                state >= 0 ? model.net_name[state].c_str() : "-");
    for (int net : model.output_ports) fprintf(file, "%zu output %s\n", column++, model.net_name[net].c_str());
    fclose(file);

    path = directory + "/captures.txt";
    file = fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    fprintf(file, "# Generated by scripts/atpg/atpg.cpp. Good-machine values of pattern p of patterns.txt\n");
    fprintf(file, "# in the column order of capture_columns.txt: QN after one capture edge, outputs before it.\n");
    vector<u64> columns, good(model.nets());
    string line(model.flops.size() + model.output_ports.size(), '0');
    for (size_t first = 0; first < patterns.size(); first += 64) {
        size_t count = min<size_t>(64, patterns.size() - first);
        pack_block(model, patterns, first, count, columns);
        set_sources(model, columns, good);
        good_simulation(model, good);
        for (size_t p = 0; p < count; p++) {
            size_t position = 0;
            for (auto& [gate, state] : model.flops)
                line[position++] = (good[model.out_nets[model.out_begin[gate]]] >> p) & 1 ? '1' : '0';
            for (int net : model.output_ports) line[position++] = (good[net] >> p) & 1 ? '1' : '0';
            fprintf(file, "%zu %s\n", first + p, line.c_str());
        }
    }
    fclose(file);
}

static string kind_output_name(const GateKind& kind, size_t output) { return kind.outputs.at(output); }

// Truth tables of the modelled cells, bit i of a table being the output
// for input k = bit k of i, for comparison with an independent reading
static void write_cell_tables(const Model& model, const string& path)
{
    FILE* file = fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    fprintf(file, "# Generated by scripts/atpg/atpg.cpp. cell, output, inputs, truth table\n");
    set<string> written;
    for (const GateKind& kind : model.kinds) {
        if (kind.derived && !kind.capture) continue;

        // A gated capture with its enables at 1 is the cell's own next state
        size_t pins = kind.physical_pins >= 0 ? kind.physical_pins : kind.pins.size();
        string inputs;
        for (size_t k = 0; k < pins; k++) inputs += (inputs.empty() ? "" : ",") + kind.pins[k];
        if (inputs.empty()) inputs = "-";
        size_t rows = 1ull << pins;
        for (size_t o = 0; o < kind.programs.size(); o++) {
            string table(rows, '0');
            u64 in[16];
            for (size_t row = 0; row < rows; row++) {
                for (size_t k = 0; k < kind.pins.size(); k++)
                    in[k] = k < pins ? ((row >> k) & 1 ? ALL : 0) : k == pins ? 0 : ALL;
                if (run(kind.programs[o], in) & 1) table[row] = '1';
            }
            string cell = kind.capture ? kind.cell.substr(0, kind.cell.find(' ')) : kind.cell;
            string output = kind.capture ? "next_state" : kind_output_name(kind, o);
            string line = cell + " " + output + " " + inputs + " " + table;
            if (written.insert(line).second) fprintf(file, "%s\n", line.c_str());
        }
    }
    fclose(file);
}

static void write_fault_classes(const Model& model, const FaultList& list, const string& directory)
{
    string path = directory + "/undetected_faults.txt";
    FILE* file = fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    fprintf(file, "# Generated by scripts/atpg/atpg.cpp. Faults left undetected, with their class.\n");
    static const char* names[] = {"undetected", "targeted", "random", "sat", "tied", "blocked", "redundant", "aborted"};
    for (size_t f = 0; f < list.faults.size(); f++) {
        uint8_t status = list.status[list.representative[f]];
        if (status == DETECTED_RANDOM || status == DETECTED_SAT) continue;
        fprintf(file, "%-10s %s\n", names[status], fault_name(model, list.faults[f]).c_str());
    }
    fclose(file);
}

// ============================================================================
// Good-machine response
// ============================================================================

static map<string, int> read_values(const string& path)
{
    ifstream file(path);
    if (!file) fail("cannot read " + path);
    map<string, int> values;
    string line;
    for (int number = 1; getline(file, line); number++) {
        line = line.substr(0, line.find('#'));
        istringstream fields(line);
        string name, value, extra;
        if (!(fields >> name)) continue;
        if (!(fields >> value) || (value != "0" && value != "1") || (fields >> extra))
            fail(path + " line " + to_string(number) + ": expected a name and 0 or 1");
        if (!values.emplace(name, value[0] - '0').second) fail(path + " gives " + name + " twice");
    }
    return values;
}

// Flip-flop values are QN levels, before the first clock edge and after the
// last one. Each frame is one clock edge with the inputs held. Lane 0 keeps
// the generation model (macro outputs 0). With --macro-unknown, lanes 1 to
// 63 drive random macro outputs in every frame, and a flop whose lanes
// disagree is written as X, so X marks a sampled macro dependence only.
static void respond(const Options& options, Model& model)
{
    map<string, int> states = read_values(options.respond);
    map<string, int> inputs = read_values(options.inputs);

    // Primary inputs
    vector<u64> columns(model.free_sources.size(), 0);
    for (int column = 0; column < model.primary_free; column++) {
        auto found = inputs.find(model.column_name[column]);
        if (found == inputs.end()) fail("no value for input " + model.column_name[column] + " in " + options.inputs);
        columns[column] = found->second ? ALL : 0;
        inputs.erase(found);
    }
    map<string, int> holds(options.holds.begin(), options.holds.end());
    for (auto& [name, value] : inputs) {
        auto held = holds.find(name);
        if (held == holds.end()) fail(options.inputs + " names " + name + ", which is not a free or held input");
        if (held->second != value) fail(options.inputs + " sets " + name + " to " + to_string(value) + ", held at " + to_string(held->second));
    }

    // Flip-flop states
    vector<u64> state(model.flops.size());
    for (size_t f = 0; f < model.flops.size(); f++) {
        const string& name = model.gate_name[model.flops[f].first];
        auto found = states.find(name);
        if (found == states.end()) fail("no state for flip-flop " + name + " in " + options.respond);
        state[f] = found->second ? ALL : 0;
        states.erase(found);
    }
    if (!states.empty()) fail(options.respond + " names " + states.begin()->first + ", which is not a flip-flop");

    if (!options.corrupt_cell.empty())
        for (GateKind& kind : model.kinds)
            if (kind.cell == options.corrupt_cell)
                for (Program& program : kind.programs) program.code.push_back({NOT, 0});

    // Frames
    mt19937_64 random(options.seed);
    vector<u64> good(model.nets(), 0);
    int changed = 0;
    for (int frame = 0; frame < options.frames; frame++) {
        for (size_t f = 0; f < model.flops.size(); f++) {
            int net = model.flops[f].second;
            if (net >= 0) columns[model.source_column[net]] = state[f];
        }
        set_sources(model, columns, good);
        if (options.macro_unknown)
            for (int net = 0; net < model.nets(); net++)
                if (model.source[net] == MACRO_ZERO) good[net] = random() & ~1ull;
        good_simulation(model, good);
        for (size_t f = 0; f < model.flops.size(); f++) {
            u64 next = good[model.out_nets[model.out_begin[model.flops[f].first]]];
            if (frame == options.frames - 1 && ((next ^ state[f]) & 1)) changed++;
            state[f] = next;
        }
    }

    // Final states
    string path = options.out_dir + "/response.txt";
    FILE* file = fopen(path.c_str(), "w");
    if (!file) fail("cannot write " + path);
    fprintf(file, "# Generated by scripts/atpg/atpg.cpp. QN of every flip-flop after %d frame%s,\n", options.frames,
            options.frames > 1 ? "s" : "");
    fprintf(file, "# X where random macro outputs change it%s.\n", options.macro_unknown ? "" : " (not sampled)");
    int unknown = 0;
    for (size_t f = 0; f < model.flops.size(); f++) {
        u64 value = state[f];
        char text = value == 0 ? '0' : value == ALL ? '1' : 'X';
        if (text == 'X') unknown++;
        fprintf(file, "%s %c\n", model.gate_name[model.flops[f].first].c_str(), text);
    }
    fclose(file);
    printf("response: %zu flip-flops after %d frames, %d changed in the last frame, %d X, written to %s\n",
           model.flops.size(), options.frames, changed, unknown, path.c_str());
}

int main(int argc, char** argv)
{
    Options options = parse_options(argc, argv);
    double start = now();

    // The output folder is checked now rather than after the run
    mkdir(options.out_dir.c_str(), 0755);
    struct stat folder;
    if (stat(options.out_dir.c_str(), &folder) != 0 || !S_ISDIR(folder.st_mode) || access(options.out_dir.c_str(), W_OK) != 0)
        fail("cannot write into " + options.out_dir);
    string command;
    for (int i = 0; i < argc; i++) command += string(i ? " " : "") + argv[i];

    // Model
    map<string, LibCell> library = read_library(options);
    Netlist netlist = VerilogReader(options.netlist).read();
    printf("netlist: %s, %zu instances, %zu port bits\n", netlist.top.c_str(), netlist.instances.size(), netlist.ports.size());
    Model model = build_model(netlist, library, options);
    netlist = Netlist();
    library.clear();
    propagate_constants(model);
    if (!options.corrupt_cell.empty() &&
        none_of(model.kinds.begin(), model.kinds.end(), [&](const GateKind& kind) { return kind.cell == options.corrupt_cell; }))
        fail("--corrupt-cell " + options.corrupt_cell + " is not a modelled cell");
    if (!options.dump_cells.empty()) write_cell_tables(model, options.dump_cells);
    if (!options.respond.empty()) {
        respond(options, model);
        return 0;
    }
    vector<uint8_t> net_observable, pin_sensitive;
    observability(model, net_observable, pin_sensitive);
    int tied_nets = 0;
    for (int net = 0; net < model.nets(); net++) if (model.constant[net] >= 0 && model.cell_output[net]) tied_nets++;
    printf("model: %d gates (%d logic cells, %d flip-flops), %d levels, %zu pseudo inputs, %d pseudo outputs\n",
           model.gates(), model.logic_cells, model.flop_cells, model.levels, model.free_sources.size(),
           model.primary_outputs + model.captures);
    printf("left out: %d clock-network cells, %d macros, %d physical cells; %d constant cell outputs\n",
           model.clock_cells, model.macro_cells, model.physical_cells, tied_nets);
    fflush(stdout);

    // Faults, with the structurally untestable ones classed first
    FaultList list;
    build_faults(model, list);
    int representatives = 0;
    for (size_t f = 0; f < list.faults.size(); f++) {
        if (list.representative[f] != (int)f) continue;
        representatives++;
        const Fault& fault = list.faults[f];
        int value = model.constant[fault.net];
        if (value >= 0 && value == fault.value) { list.status[f] = TIED; continue; }
        if (value >= 0) continue;
        bool observable = fault.gate < 0 ? net_observable[fault.net] : pin_sensitive[model.in_begin[fault.gate] + fault.pin];
        if (!observable) list.status[f] = BLOCKED;
    }
    printf("faults: %zu (%d stems, %d branches), %d classes after buffer and inverter collapsing\n", list.faults.size(),
           list.stems, list.branches, representatives);
    fflush(stdout);

    Run run(options, model, list);
    vector<int> open;
    for (size_t f = 0; f < list.faults.size(); f++)
        if (list.representative[f] == (int)f && list.status[f] == UNDETECTED) open.push_back((int)f);
    run.random_phase(open);
    printf("random phase: %d blocks, %zu patterns kept, %.1f s\n", run.random_blocks, run.random_kept.size(), run.random_seconds);
    fflush(stdout);

    run.work = open;
    if (!run.late()) run.sat_phase();
    printf("SAT phase: %d calls, %d merged into open patterns, %zu patterns, %.1f s\n", run.sat_calls, run.sat_merged,
           run.deterministic.size(), run.sat_seconds);
    fflush(stdout);

    size_t detected_check = 0;
    vector<Pattern> kept;
    if (!run.late()) kept = run.compact(detected_check);
    double elapsed = now() - start;

    // Counts over every fault, not over classes
    size_t counts[8] = {0};
    for (size_t f = 0; f < list.faults.size(); f++) counts[list.status[list.representative[f]]]++;
    size_t total = list.faults.size();
    size_t detected = counts[DETECTED_RANDOM] + counts[DETECTED_SAT];
    size_t untestable = counts[TIED] + counts[BLOCKED] + counts[REDUNDANT];
    size_t aborted = counts[ABORTED];
    size_t untargeted = counts[UNDETECTED] + counts[TARGETED];
    size_t scan_in_blocked = 0;
    for (size_t f = 0; f < list.faults.size(); f++) {
        const Fault& fault = list.faults[f];
        if (fault.gate >= 0 && list.status[list.representative[f]] == BLOCKED && model.kinds[model.kind[fault.gate]].capture &&
            model.kinds[model.kind[fault.gate]].pins[fault.pin] == "SI")
            scan_in_blocked++;
    }
    size_t random_needed = run.random_needed;

    string summary_path = options.out_dir + "/summary.txt";
    FILE* summary = fopen(summary_path.c_str(), "w");
    if (!summary) fail("cannot write " + summary_path);
    auto both = [&](const char* format, auto... values) {
        printf(format, values...);
        fprintf(summary, format, values...);
    };
    bool complete = !run.timed_out;
    both("# Generated by scripts/atpg/atpg.cpp\n");
    both("# %s\n\n", command.c_str());
    if (!complete) both("INCOMPLETE: the time limit of %.0f s was reached; the figures below are partial\n\n", options.time_limit);
    both("Model     full-scan capture, %s held; rst_n and presetn free\n",
         [&] { string text; for (auto& [port, level] : options.holds) text += (text.empty() ? "" : ", ") + port + "=" + to_string(level); return text; }().c_str());
    both("          flip-flop state = pseudo input, next state (D, or SI when SE) = pseudo output\n");
    if (options.ignore_clock_gates) {
        both("          macro outputs 0, macro pins and clock network (clock buffers, clock gates,\n");
        both("          clock multiplexer) not modelled\n");
    } else {
        both("          flip-flops behind a clock gate hold unless its enable or test enable is 1\n");
        both("          macro outputs 0, macro pins and the rest of the clock network (clock\n");
        both("          buffers, clock multiplexer) not modelled\n");
    }
    both("Faults    stuck-at 0 and 1 on every cell output net and every fanout-branch input pin\n");
    both("          of the model; buffer and inverter faults collapsed for generation only\n");
    both("Order     SAT work in batches of %d classes over %d lanes, solver limit %u resource units;\n",
         options.batch, options.lanes, options.sat_rlimit);
    both("          figures and patterns repeat exactly for the same options, whatever --threads\n\n");
    both("%-36s %12d\n", "Cells modelled (logic)", model.logic_cells);
    both("%-36s %12d\n", "Cells modelled (scan flip-flops)", model.flop_cells);
    both("%-36s %12d\n", "Cells left out (clock network)", model.clock_cells);
    if (!options.ignore_clock_gates) both("%-36s %12d\n", "Flip-flops behind clock gates", model.gated_flops);
    both("%-36s %12d\n", "Cells left out (macros)", model.macro_cells);
    both("%-36s %12zu\n", "Pseudo inputs", model.free_sources.size());
    both("%-36s %12d\n", "  primary inputs (free)", model.primary_free);
    both("%-36s %12d\n", "  flip-flop states", model.flop_states);
    both("%-36s %12d\n", "Pseudo outputs", model.primary_outputs + model.captures);
    both("%-36s %12d\n", "  primary outputs", model.primary_outputs);
    both("%-36s %12d\n", "  flip-flop captures", model.captures);
    both("%-36s %12d\n", "Levels", model.levels);
    both("\n");
    both("%-36s %12zu\n", "Faults total", total);
    both("%-36s %12d\n", "Fault classes after collapsing", representatives);
    both("%-36s %12zu\n", "Detected by random patterns", counts[DETECTED_RANDOM]);
    both("%-36s %12zu\n", "Detected by SAT patterns", counts[DETECTED_SAT]);
    both("%-36s %12zu\n", "Untestable", untestable);
    both("%-36s %12zu\n", "  tied by a test-mode constant", counts[TIED]);
    both("%-36s %12zu\n", "  blocked (no observable path)", counts[BLOCKED]);
    both("%-36s %12zu\n", "    on scan-in (SI) pins", scan_in_blocked);
    both("%-36s %12zu\n", "  redundant (SAT proof)", counts[REDUNDANT]);
    both("%-36s %12zu\n", "Aborted (SAT resource limit)", aborted);
    if (untargeted) both("%-36s %12zu\n", "Not targeted (run stopped)", untargeted);
    both("%-36s %11.2f%%\n", "Fault coverage", 100.0 * detected / total);
    both("%-36s %11.2f%%\n", "Test coverage", 100.0 * detected / max<size_t>(1, total - untestable));
    both("%-36s %11.2f%%\n", "Fault efficiency", 100.0 * (detected + untestable) / total);
    both("\n");
    both("%-36s %12d\n", "Random patterns simulated", run.random_patterns);
    both("%-36s %12zu\n", "Random patterns kept", run.random_kept.size());
    both("%-36s %12zu\n", "SAT patterns generated", run.deterministic.size());
    both("%-36s %12d\n", "SAT calls", run.sat_calls);
    both("%-36s %12d\n", "SAT batches", run.sat_batches);
    both("%-36s %12zu\n", "Pattern count P after compaction", kept.size());
    both("%-36s %12zu\n", "  random", random_needed);
    both("%-36s %12zu\n", "  deterministic", kept.size() - random_needed);
    both("%-36s %12zu\n", "Detected in final re-simulation", detected_check);
    both("\n");
    both("%-36s %12.1f\n", "Random phase (s)", run.random_seconds);
    both("%-36s %12.1f\n", "SAT phase (s)", run.sat_seconds);
    both("%-36s %12.1f\n", "Compaction and re-simulation (s)", run.compaction_seconds);
    both("%-36s %12.1f\n", "Run time (s)", elapsed);
    both("%-36s %12d\n", "Threads", options.threads);
    fclose(summary);

    write_patterns(model, kept, options.out_dir);
    write_captures(model, kept, options.out_dir);
    write_fault_classes(model, list, options.out_dir);
    if (!complete) fail("time limit reached", 2);
    if (detected_check != detected) fail("final re-simulation detects " + to_string(detected_check) + " faults, generation claimed " + to_string(detected), 3);
    return 0;
}
