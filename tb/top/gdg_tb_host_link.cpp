// Byte pipes between the FT232H model and a host program run as a child process
#include <cerrno>
#include <csignal>
#include <cstdio>
#include <deque>
#include <fcntl.h>
#include <poll.h>
#include <spawn.h>
#include <sys/wait.h>
#include <unistd.h>
#include <vector>

extern char** environ;

namespace {

pid_t child = -1;
int to_host = -1;
int from_host = -1;
bool host_closed = false;
std::deque<unsigned char> outgoing;
std::vector<unsigned char> incoming;
size_t incoming_next = 0;

// Reply bytes owed to the host for the commands it has sent so far
struct CommandParser {
    std::vector<unsigned char> command;
    long owed = 0;

    size_t burst_words() const { return size_t(command[3] | command[4] << 8) + 1; }

    void take(unsigned char value) {
        command.push_back(value);
        size_t length = 0;
        long reply = 0;
        switch (command[0]) {
        case 0x01: length = 7; break;
        case 0x02: length = 3; reply = 5; break;
        case 0x03: length = command.size() >= 5 ? 5 + 4 * burst_words() : 5; break;
        case 0x04: length = 5; reply = command.size() >= 5 ? 1 + 4 * long(burst_words()) : 0; break;
        case 0x05: length = 777; reply = 2; break;
        default: length = 1; break;
        }
        if (command.size() == length) {
            owed += reply;
            command.clear();
        }
    }
};

CommandParser parser;

void flush_outgoing() {
    while (!outgoing.empty() && to_host >= 0) {
        unsigned char chunk[4096];
        size_t count = 0;
        while (count < sizeof chunk && count < outgoing.size()) chunk[count] = outgoing[count], ++count;
        ssize_t written = write(to_host, chunk, count);
        if (written <= 0) return;
        outgoing.erase(outgoing.begin(), outgoing.begin() + written);
    }
}

// Pipe ends are moved above the standard descriptors so that the child's 3 and 4 never collide with them
int high_descriptor(int fd) {
    int moved = fcntl(fd, F_DUPFD_CLOEXEC, 10);
    close(fd);
    return moved;
}

}  // namespace

// The child sees the bytes from the FPGA on descriptor 3 and writes its commands to descriptor 4
extern "C" int gdg_host_start(const char* command) {
    int down[2];
    int up[2];
    if (child >= 0 || pipe2(down, O_CLOEXEC) != 0) return -1;
    if (pipe2(up, O_CLOEXEC) != 0) return -1;
    for (int* fd : {&down[0], &down[1], &up[0], &up[1]}) *fd = high_descriptor(*fd);

    posix_spawn_file_actions_t actions;
    posix_spawn_file_actions_init(&actions);
    posix_spawn_file_actions_adddup2(&actions, down[0], 3);
    posix_spawn_file_actions_adddup2(&actions, up[1], 4);
    char shell[] = "/bin/sh";
    char flag[] = "-c";
    char* arguments[] = {shell, flag, const_cast<char*>(command), nullptr};
    std::fflush(stdout);
    int result = posix_spawn(&child, shell, &actions, nullptr, arguments, environ);
    posix_spawn_file_actions_destroy(&actions);
    close(down[0]);
    close(up[1]);
    if (result != 0) {
        child = -1;
        close(down[1]);
        close(up[0]);
        return -1;
    }

    // A host program that exits early must not take the simulation down with SIGPIPE
    std::signal(SIGPIPE, SIG_IGN);
    to_host = down[1];
    from_host = up[0];
    fcntl(to_host, F_SETFL, fcntl(to_host, F_GETFL) | O_NONBLOCK);
    fcntl(from_host, F_SETFL, fcntl(from_host, F_GETFL) | O_NONBLOCK);
    host_closed = false;
    outgoing.clear();
    incoming.clear();
    incoming_next = 0;
    parser = CommandParser();
    return 0;
}

// Next byte from the host: 0 to 255, -1 when none is waiting, -2 once the host has closed its end.
// Once every reply is delivered, the host either sends again or exits, so we wait for it here
// instead of letting simulated time run on. That keeps a capture independent of how fast the
// host process happens to be scheduled.
extern "C" int gdg_host_take() {
    flush_outgoing();
    if (incoming_next == incoming.size() && !host_closed && from_host >= 0) {
        unsigned char chunk[4096];
        if (parser.owed == 0 && outgoing.empty()) {
            pollfd entry{from_host, POLLIN, 0};
            poll(&entry, 1, 10000);
        }
        ssize_t got = read(from_host, chunk, sizeof chunk);
        if (got > 0) {
            incoming.assign(chunk, chunk + got);
            incoming_next = 0;
        } else if (got == 0 || (errno != EAGAIN && errno != EINTR)) {
            host_closed = true;
        }
    }
    if (incoming_next < incoming.size()) {
        parser.take(incoming[incoming_next]);
        return incoming[incoming_next++];
    }
    return host_closed ? -2 : -1;
}

// A byte the link loses still counts as delivered
extern "C" void gdg_host_give(int value, int lost) {
    if (parser.owed > 0) --parser.owed;
    if (lost) return;
    outgoing.push_back(static_cast<unsigned char>(value));
    flush_outgoing();
}

// Exit status of the host program, or -1 if it did not exit normally
extern "C" int gdg_host_finish() {
    if (child < 0) return -1;
    if (to_host >= 0) close(to_host);
    if (from_host >= 0) close(from_host);
    to_host = -1;
    from_host = -1;
    int status = 0;
    pid_t waited;
    do waited = waitpid(child, &status, 0);
    while (waited < 0 && errno == EINTR);
    child = -1;
    if (waited < 0 || !WIFEXITED(status)) return -1;
    return WEXITSTATUS(status);
}
